// Decoder of one tile row from its delta-compressed bits to RGBA8 pixels.
module fhs_slice_decoder (
  input  wire [255:0] row,
  input  wire [31:0]  width_select,     // one-hot width code of each channel
  input  wire [8:0]   green_offset,     // one-hot width of R
  input  wire [16:0]  blue_offset,      // one-hot width sum of R and G
  input  wire [24:0]  alpha_offset,     // one-hot width sum of R, G and B
  output wire [255:0] pixels
);

  localparam DELTAS = 7;
  localparam FIELD = 8;
  localparam SEGMENT = DELTAS * FIELD;

  // CHANNEL SEGMENTS
  // The seven deltas of channel c start at bit 32 + 7 * (sum of the widths
  // before c). Row bits past 255 read as zero.
  wire [SEGMENT-1:0] segment [0:3];
  wire [SEGMENT-1:0] green_segment;
  wire [SEGMENT-1:0] blue_segment;
  wire [SEGMENT-1:0] alpha_segment;

  assign segment[0] = row[32 +: SEGMENT];
  assign segment[1] = green_segment;
  assign segment[2] = blue_segment;
  assign segment[3] = alpha_segment;

  genvar bit_index;
  genvar offset;
  generate
    for (bit_index = 0; bit_index < SEGMENT; bit_index = bit_index + 1) begin : segments
      wire [8:0]  green_terms;
      wire [16:0] blue_terms;
      wire [24:0] alpha_terms;

      for (offset = 0; offset < 25; offset = offset + 1) begin : terms
        localparam POSITION = 32 + 7 * offset + bit_index;

        if (offset < 9) begin : green
          if (POSITION < 256) begin : in_row
            assign green_terms[offset] = green_offset[offset] & row[POSITION];
          end else begin : past_row
            assign green_terms[offset] = 1'b0;
          end
        end

        if (offset < 17) begin : blue
          if (POSITION < 256) begin : in_row
            assign blue_terms[offset] = blue_offset[offset] & row[POSITION];
          end else begin : past_row
            assign blue_terms[offset] = 1'b0;
          end
        end

        if (POSITION < 256) begin : in_row
          assign alpha_terms[offset] = alpha_offset[offset] & row[POSITION];
        end else begin : past_row
          assign alpha_terms[offset] = 1'b0;
        end
      end

      assign green_segment[bit_index] = |green_terms;
      assign blue_segment[bit_index] = |blue_terms;
      assign alpha_segment[bit_index] = |alpha_terms;
    end
  endgenerate

  // PIXELS
  // Width code k is k bits for k up to 6 and 8 bits for 7. Each delta bit
  // selects its source by the code, which also sign-extends the field.
  assign pixels[31:0] = row[31:0];

  genvar pixel;
  genvar channel;
  genvar code;
  generate
    for (pixel = 1; pixel < 8; pixel = pixel + 1) begin : pixels_of_row
      for (channel = 0; channel < 4; channel = channel + 1) begin : channels
        wire [7:0] delta;

        for (bit_index = 0; bit_index < FIELD; bit_index = bit_index + 1) begin : delta_bits
          wire [7:0] terms;

          assign terms[0] = 1'b0;

          for (code = 1; code < 8; code = code + 1) begin : codes
            localparam WIDTH = (code == 7) ? 8 : code;
            localparam SOURCE = (pixel - 1) * WIDTH + ((bit_index < WIDTH) ? bit_index : WIDTH - 1);

            assign terms[code] = width_select[8 * channel + code] & segment[channel][SOURCE];
          end

          assign delta[bit_index] = |terms;
        end

        assign pixels[32 * pixel + 8 * channel +: 8] = row[8 * channel +: 8] + delta;
      end
    end
  endgenerate

endmodule
