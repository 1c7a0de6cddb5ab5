package fhs_model_pkg;

  localparam int SECTORS = 1024;
  localparam int TAGS = 256;
  localparam int VERSIONS = 12;            // states of the store while a race runs

  // One reference block as it leaves a pixel port
  typedef struct packed {
    bit [63:0][31:0] pixel;
    bit [63:0]       known;
    bit [63:0]       absent;
    bit              miss;
    bit              clamped;
    int              x;
    int              y;
    int              slot;
    bit [3:0]        slices;
  } block_t;

  class fhs_model;

    // STORE
    bit [127:0] sector [4][SECTORS];
    bit         sector_known [4][SECTORS];
    bit [33:0]  tag [4][2][TAGS];

    // CORE REGISTERS
    bit         older_slot;
    int         width;
    int         height;

    function new();
      for (int s = 0; s < 4; s++) begin
        for (int p = 0; p < SECTORS; p++) begin
          sector[s][p] = '0;
          sector_known[s][p] = 1'b0;
        end
      end
      clear_tags();
      reset_registers();
    endfunction

    function fhs_model copy();
      fhs_model twin;
      twin = new();
      twin.sector = sector;
      twin.sector_known = sector_known;
      twin.tag = tag;
      twin.older_slot = older_slot;
      twin.width = width;
      twin.height = height;
      return twin;
    endfunction

    function void reset_registers();
      older_slot = 1'b0;
      width = 240;
      height = 135;
    endfunction

    function void clear_tags();
      for (int s = 0; s < 4; s++)
        for (int a = 0; a < 2; a++)
          for (int i = 0; i < TAGS; i++)
            tag[s][a][i] = '0;
    endfunction

    // Sectors written shortly before a core reset may or may not have landed
    function void forget_sector(int slice, int index);
      sector_known[slice][index] = 1'b0;
    endfunction

    static function int slice_of(int slot, int tx);
      return (tx + 2 * slot) % 4;
    endfunction

    static function int tag_index(int slot, int tx, int ty);
      return (slot << 7) | (((ty >> 1) & 7) << 4) | ((tx >> 2) & 15);
    endfunction

    // TAG FIELDS
    static function int width_of(bit [2:0] code);
      return (code == 3'd7) ? 8 : int'(code);
    endfunction

    static function int width_sum(bit [11:0] codes);
      int sum;
      sum = 0;
      for (int c = 0; c < 4; c++)
        sum += width_of(codes[3 * c +: 3]);
      return sum;
    endfunction

    // Largest width sum whose rows fit a tile of count sectors
    static function int width_limit(int count);
      return (16 * count - 32) / 7;
    endfunction

    // Smallest count that holds rows of the given width sum
    static function int smallest_count(int sum);
      for (int count = 4; count <= 16; count += 4)
        if (32 + 7 * sum <= 16 * count)
          return count;
      return 0;
    endfunction

    static function int entry_count(bit [33:0] entry);
      return 4 * (int'(entry[2:1]) + 1);
    endfunction

    static function int entry_first(bit [33:0] entry);
      return 4 * int'(entry[10:3]);
    endfunction

    // Entry that a tag write leaves; a tag that breaks the fit rule is written absent
    static function bit [33:0] tag_entry(bit [23:0] address, bit [255:0] data);
      bit [33:0] entry;
      bit [9:0] tx;
      bit [9:0] ty;
      tx = address[9:0];
      ty = address[19:10];
      entry = '0;
      if (data[0] && width_sum(data[22:11]) <= width_limit(4 * (int'(data[2:1]) + 1))) begin
        entry[22:0] = data[22:0];
        entry[26:23] = tx[9:6];
        entry[32:27] = ty[9:4];
      end
      return entry;
    endfunction

    static function bit entry_holds(bit [33:0] entry, int tx, int ty);
      bit [9:0] x;
      bit [9:0] y;
      x = tx;
      y = ty;
      return entry[0] && entry[26:23] == x[9:6] && entry[32:27] == y[9:4];
    endfunction

    // TILE-WRITE COMMANDS
    function void tile_write(bit [23:0] address, bit [255:0] data);
      if (address[23] == 1'b0) begin
        int slice;
        int pair;
        slice = address[21:20];
        pair = address[8:0];
        sector[slice][2 * pair] = data[127:0];
        sector[slice][2 * pair + 1] = data[255:128];
        sector_known[slice][2 * pair] = 1'b1;
        sector_known[slice][2 * pair + 1] = 1'b1;
      end else begin
        int slot;
        int ty;
        int tx;
        slot = address[20];
        ty = address[19:10];
        tx = address[9:0];
        tag[slice_of(slot, tx)][ty & 1][tag_index(slot, tx, ty)] = tag_entry(address, data);
      end
    endfunction

    function bit [33:0] entry_of(int slot, int tx, int ty);
      return tag[slice_of(slot, tx)][ty & 1][tag_index(slot, tx, ty)];
    endfunction

    // ROW DECODE
    // Pixels of one row from its bits and the four width codes
    static function bit [7:0][31:0] decode_row(bit [255:0] bits, bit [11:0] codes);
      bit [7:0][31:0] pixels;
      int start;
      pixels[0] = bits[31:0];
      for (int j = 1; j < 8; j++)
        pixels[j] = bits[31:0];
      start = 32;
      for (int c = 0; c < 4; c++) begin
        int w;
        w = width_of(codes[3 * c +: 3]);
        for (int j = 1; j < 8; j++) begin
          bit [7:0] delta;
          delta = '0;
          for (int b = 0; b < 8; b++)
            delta[b] = (b < w) ? bits[start + (j - 1) * w + b] : ((w > 0) ? bits[start + (j - 1) * w + w - 1] : 1'b0);
          pixels[j][8 * c +: 8] = bits[8 * c +: 8] + delta;
        end
        start += 7 * w;
      end
      return pixels;
    endfunction

    // One row of a tile as the store returns it
    function void read_row(int slot, int tx, int ty, int row, output bit [7:0][31:0] pixels, output bit known, output bit absent);
      int slice;
      int count;
      int offset;
      int used;
      bit [33:0] entry;
      bit [383:0] window;
      slice = slice_of(slot, tx);
      entry = entry_of(slot, tx, ty);
      pixels = '0;
      known = 1'b1;
      absent = 1'b0;
      if (!entry_holds(entry, tx, ty)) begin
        absent = 1'b1;
        return;
      end
      count = entry_count(entry);
      offset = 16 * count * row;
      used = 32 + 7 * width_sum(entry[22:11]);
      // a row lies in at most three sectors, numbered modulo the pool
      for (int k = 0; k < 3; k++) begin
        int index;
        index = (entry_first(entry) + offset / 128 + k) % SECTORS;
        window[128 * k +: 128] = sector[slice][index];
        if (128 * k < offset % 128 + used)
          known = known & sector_known[slice][index];
      end
      pixels = decode_row(256'(window >> (offset % 128)), entry[22:11]);
    endfunction

    static function int clamp(int value, int low, int high);
      if (value < low)
        return low;
      if (value > high)
        return high;
      return value;
    endfunction

    function void place(bit [63:0] vector, output int x, output int y, output bit clamped);
      int bx;
      int by;
      int dx;
      int dy;
      bx = vector[51:42];
      by = vector[41:32];
      dx = int'($signed(vector[15:0]));
      dy = int'($signed(vector[31:16]));
      x = clamp(8 * bx + dx, 0, 8 * width - 8);
      y = clamp(8 * by + dy, 0, 8 * height - 8);
      clamped = (x != 8 * bx + dx) || (y != 8 * by + dy);
    endfunction

    // Slices that the reference of a vector reads
    function bit [3:0] slices_of(bit [63:0] vector, int slot);
      int x;
      int y;
      bit clamped;
      bit [3:0] slices;
      place(vector, x, y, clamped);
      slices = '0;
      slices[slice_of(slot, x >> 3)] = 1'b1;
      slices[slice_of(slot, (x + 7) >> 3)] = 1'b1;
      return slices;
    endfunction

    // Reference block of one vector in one slot
    function block_t reference(bit [63:0] vector, int slot);
      block_t block;
      int x;
      int y;
      bit clamped;
      place(vector, x, y, clamped);
      block.clamped = clamped;
      block.x = x;
      block.y = y;
      block.slot = slot;
      block.slices = slices_of(vector, slot);
      block.pixel = '0;
      block.known = '0;
      block.absent = '0;
      for (int r = 0; r < 8; r++) begin
        for (int t = x >> 3; t <= (x + 7) >> 3; t++) begin
          bit [7:0][31:0] pixels;
          bit known;
          bit absent;
          read_row(slot, t, (y + r) >> 3, (y + r) & 7, pixels, known, absent);
          for (int c = 0; c < 8; c++) begin
            if (((x + c) >> 3) == t) begin
              block.pixel[8 * r + c] = pixels[(x + c) & 7];
              block.known[8 * r + c] = known;
              block.absent[8 * r + c] = absent;
            end
          end
        end
      end
      block.miss = |block.absent;
      return block;
    endfunction

    // Tile of a block that pixel i of beat k lies in: 0 upper left, 1 lower left, 2 upper right, 3 lower right
    static function int beat_tile(block_t block, int lanes, int k, int i);
      int r;
      int c;
      r = (lanes / 8) * k + i / 8;
      c = i % 8;
      return 2 * (((block.x + c) >> 3) - (block.x >> 3)) + (((block.y + r) >> 3) - (block.y >> 3));
    endfunction

    // For each tile of beat k, the versions of the block (states of the store
    // while tiles are written) that its pixels match, and those in which it is absent
    static function void beat_versions(block_t version [VERSIONS], int versions, int lanes, int k, bit [511:0] data,
                                       output bit [VERSIONS-1:0] fits [4], output bit [VERSIONS-1:0] absent [4],
                                       output bit [3:0] used);
      used = '0;
      for (int g = 0; g < 4; g++) begin
        fits[g] = '0;
        absent[g] = '0;
        for (int v = 0; v < versions; v++)
          fits[g][v] = 1'b1;
      end
      for (int i = 0; i < lanes; i++) begin
        int r;
        int c;
        int g;
        r = (lanes / 8) * k + i / 8;
        c = i % 8;
        g = beat_tile(version[0], lanes, k, i);
        used[g] = 1'b1;
        for (int v = 0; v < versions; v++) begin
          if (version[v].known[8 * r + c] && data[32 * i +: 32] != version[v].pixel[8 * r + c])
            fits[g][v] = 1'b0;
          if (version[v].absent[8 * r + c])
            absent[g][v] = 1'b1;
        end
      end
    endfunction

    // Beat k of a block as the port carries it
    static function bit [511:0] beat_data(block_t block, int lanes, int k, output bit [511:0] care);
      bit [511:0] data;
      int rows;
      data = '0;
      care = '1;
      rows = lanes / 8;
      for (int i = 0; i < lanes; i++) begin
        int r;
        int c;
        r = rows * k + i / 8;
        c = i % 8;
        data[32 * i +: 32] = block.pixel[8 * r + c];
        if (!block.known[8 * r + c])
          care[32 * i +: 32] = '0;
      end
      return data;
    endfunction

  endclass

  localparam int BATCH_ORDER = 0;
  localparam int ALTERNATE = 1;
  localparam int BURSTS = 2;

  typedef struct packed {
    bit [23:0]  address;
    bit [255:0] data;
  } write_t;

  typedef struct packed {
    bit [63:0] forward;
    bit [63:0] backward;
  } pairvec_t;

  typedef struct packed {
    int        slot;
    int        tx;
    int        ty;
    int        pointer;                    // first sector
    int        count;                      // sectors
    bit [11:0] codes;                      // width codes, R in 2:0
  } tile_t;

  // Builds tile writes and vector streams for the bench
  class fhs_stimulus;

    fhs_model model;
    bit [63:0] vectors [$];
    write_t writes [$];
    pairvec_t batch_pairs [$];
    int batch_sizes [$];
    int alloc_next [4];
    bit [33:0] plan [4][2][TAGS];          // tags as the queued writes leave them
    tile_t written [$];
    tile_t tiles [$];
    int mix [4];                           // percent of tiles of 4, 8, 12 and 16 sectors
    int spacing [2];                       // free sector groups after each tile, fewest and most
    int evictions;
    int wraps;                             // tiles across the pool's end
    int written_counts [4];                // tiles written, by count code

    function new(fhs_model store);
      model = store;
      alloc_next = '{0, 0, 0, 0};
      mix = '{10, 40, 35, 15};
      spacing = '{0, 0};
      evictions = 0;
      wraps = 0;
      written_counts = '{0, 0, 0, 0};
      forget_plan();
    endfunction

    // RANDOM HELPERS
    function int pick(int low, int high);
      return low + int'($urandom_range(high - low, 0));
    endfunction

    function bit chance(int percent);
      return int'($urandom_range(99, 0)) < percent;
    endfunction

    function bit [255:0] random256();
      bit [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32 * i +: 32] = $urandom;
      return value;
    endfunction

    // TAG PLAN
    function void forget_plan();
      for (int s = 0; s < 4; s++)
        for (int a = 0; a < 2; a++)
          for (int i = 0; i < TAGS; i++)
            plan[s][a][i] = '0;
    endfunction

    function void restart_pool();
      alloc_next = '{0, 0, 0, 0};
    endfunction

    // COMMANDS
    function void queue_sector_pair(int slice, int pair, bit [255:0] data);
      write_t w;
      w.address = {1'b0, 1'($urandom), 2'(slice), 11'($urandom), 9'(pair)};
      w.data = data;
      writes.push_back(w);
    endfunction

    // Tag write with the fields as given, whether or not they keep the fit rule
    function void queue_tag(int slot, int tx, int ty, bit present, int count, bit [11:0] codes, int pointer);
      write_t w;
      w.address = {1'b1, 2'($urandom), 1'(slot), 10'(ty), 10'(tx)};
      w.data = random256();
      w.data[22:0] = {codes, 8'(pointer / 4), 2'(count / 4 - 1), present};
      plan[fhs_model::slice_of(slot, tx)][ty & 1][fhs_model::tag_index(slot, tx, ty)] = fhs_model::tag_entry(w.address, w.data);
      writes.push_back(w);
    endfunction

    function void queue_clear(int slot, int tx, int ty);
      queue_tag(slot, tx, ty, 1'b0, 4 * pick(1, 4), 12'($urandom), 4 * pick(0, 255));
    endfunction

    // WIDTHS AND PIXELS
    // Width codes whose sum needs exactly count sectors
    function bit [11:0] codes_for(int count);
      int low;
      int high;
      int target;
      int sum;
      int w [4];
      bit [11:0] codes;
      low = (count == 4) ? 0 : fhs_model::width_limit(count - 4) + 1;
      high = fhs_model::width_limit(count);
      target = pick(low, high);
      w = '{0, 0, 0, 0};
      sum = 0;
      while (sum < target) begin
        int options [$];
        int c;
        for (int k = 0; k < 4; k++)
          if ((w[k] < 6 && target - sum >= 1) || (w[k] == 6 && target - sum >= 2))
            options.push_back(k);
        if (options.size() == 0)
          break;
        c = options[pick(0, options.size() - 1)];
        sum += (w[c] == 6) ? 2 : 1;
        w[c] = (w[c] == 6) ? 8 : w[c] + 1;
      end
      for (int c = 0; c < 4; c++)
        codes[3 * c +: 3] = (w[c] == 8) ? 3'd7 : 3'(w[c]);
      return codes;
    endfunction

    function int mixed_count();
      int roll;
      roll = pick(0, 99);
      for (int k = 0; k < 4; k++) begin
        if (roll < mix[k])
          return 4 * (k + 1);
        roll -= mix[k];
      end
      return 16;
    endfunction

    // Pixels whose deltas from each row's base need exactly the widths of codes
    function void tile_pixels(bit [11:0] codes, output bit [63:0][31:0] pixels);
      for (int r = 0; r < 8; r++) begin
        bit [31:0] base;
        base = $urandom;
        pixels[8 * r] = base;
        for (int j = 1; j < 8; j++) begin
          for (int c = 0; c < 4; c++) begin
            int w;
            int delta;
            w = fhs_model::width_of(codes[3 * c +: 3]);
            delta = (w == 0) ? 0 : pick(-(1 << (w - 1)), (1 << (w - 1)) - 1);
            pixels[8 * r + j][8 * c +: 8] = base[8 * c +: 8] + 8'(delta);
          end
        end
      end
      // one delta a channel at the most negative value of its width
      for (int c = 0; c < 4; c++) begin
        int w;
        int r;
        w = fhs_model::width_of(codes[3 * c +: 3]);
        r = pick(0, 7);
        if (w > 0)
          pixels[8 * r + pick(1, 7)][8 * c +: 8] = pixels[8 * r][8 * c +: 8] - 8'(1 << (w - 1));
      end
    endfunction

    // Row bits: base, then seven deltas of R, G, B and A; the rest of the stride random
    function bit [255:0] encode_row(bit [7:0][31:0] pixels, bit [11:0] codes);
      bit [255:0] bits;
      int start;
      bits = random256();
      bits[31:0] = pixels[0];
      start = 32;
      for (int c = 0; c < 4; c++) begin
        int w;
        w = fhs_model::width_of(codes[3 * c +: 3]);
        for (int j = 1; j < 8; j++) begin
          bit [7:0] delta;
          delta = pixels[j][8 * c +: 8] - pixels[0][8 * c +: 8];
          for (int b = 0; b < w; b++)
            bits[start + (j - 1) * w + b] = delta[b];
        end
        start += 7 * w;
      end
      if (fhs_model::decode_row(bits, codes) != pixels)
        $fatal(1, "bench error: a row does not fit the widths %h", codes);
      return bits;
    endfunction

    // Sector pairs and tag of one tile; the pointer is a multiple of 4 sectors
    function void queue_tile(int slot, int tx, int ty, int count, bit [11:0] codes, int pointer, bit [63:0][31:0] pixels);
      bit [4095:0] bits;
      int slice;
      slice = fhs_model::slice_of(slot, tx);
      bits = '0;
      for (int r = 0; r < 8; r++) begin
        bit [255:0] row;
        row = encode_row(pixels[8 * r +: 8], codes);
        for (int i = 0; i < 16 * count; i++)
          bits[16 * count * r + i] = row[i];
      end
      for (int i = 0; i < count / 2; i++)
        queue_sector_pair(slice, ((pointer + 2 * i) % SECTORS) / 2, bits[256 * i +: 256]);
      queue_tag(slot, tx, ty, 1'b1, count, codes, pointer);
    endfunction

    // POOL
    static function bit overlaps(int first_a, int length_a, int first_b, int length_b);
      return ((first_b - first_a + SECTORS) % SECTORS) < length_a || ((first_a - first_b + SECTORS) % SECTORS) < length_b;
    endfunction

    // Next sectors of a slice's pool, taken in turn or after a few free groups;
    // tiles that hold them are cleared first
    function int alloc_tile(int slice, int count);
      int pointer;
      pointer = alloc_next[slice];
      for (int a = 0; a < 2; a++) begin
        for (int i = 0; i < TAGS; i++) begin
          bit [33:0] entry;
          entry = plan[slice][a][i];
          if (entry[0] && overlaps(fhs_model::entry_first(entry), fhs_model::entry_count(entry), pointer, count)) begin
            int slot;
            int tx;
            int ty;
            slot = i >> 7;
            tx = (int'(entry[26:23]) << 6) | ((i & 15) << 2) | ((slice - 2 * slot + 4) % 4);
            ty = (int'(entry[32:27]) << 4) | (((i >> 4) & 7) << 1) | a;
            queue_clear(slot, tx, ty);
            evictions++;
          end
        end
      end
      if (pointer + count > SECTORS)
        wraps++;
      alloc_next[slice] = (pointer + count) % SECTORS;
      if (spacing[1] != 0)
        alloc_next[slice] = (alloc_next[slice] + 4 * pick(spacing[0], spacing[1])) % SECTORS;
      return pointer;
    endfunction

    // Writes one tile as a writer would: pixels that need the widths of need, stored
    // at the widths of stored (at least need) and count sectors (0: the smallest that holds them)
    function tile_t put_tile(int slot, int tx, int ty, bit [11:0] need, bit [11:0] stored, int count = 0);
      tile_t t;
      bit [63:0][31:0] pixels;
      if (count == 0)
        count = fhs_model::smallest_count(fhs_model::width_sum(stored));
      t.slot = slot;
      t.tx = tx;
      t.ty = ty;
      t.count = count;
      t.codes = stored;
      t.pointer = alloc_tile(fhs_model::slice_of(slot, tx), count);
      tile_pixels(need, pixels);
      queue_tile(slot, tx, ty, count, stored, t.pointer, pixels);
      written.push_back(t);
      written_counts[count / 4 - 1]++;
      return t;
    endfunction

    // One tile of the given count (0: drawn from the mix), at widths that need it
    function tile_t add_tile(int slot, int tx, int ty, int count = 0);
      bit [11:0] codes;
      if (count == 0)
        count = mixed_count();
      codes = codes_for(count);
      return put_tile(slot, tx, ty, codes, codes, count);
    endfunction

    function void populate(int slot, int x0, int y0, int width, int height);
      for (int ty = y0; ty < y0 + height; ty++)
        for (int tx = x0; tx < x0 + width; tx++)
          void'(add_tile(slot, tx, ty));
    endfunction

    // Tiles that the planned tags hold in a slice, and the sectors they take
    function void pool_use(int slice, output int held, output int sectors);
      held = 0;
      sectors = 0;
      for (int a = 0; a < 2; a++) begin
        for (int i = 0; i < TAGS; i++) begin
          if (plan[slice][a][i][0]) begin
            held++;
            sectors += fhs_model::entry_count(plan[slice][a][i]);
          end
        end
      end
    endfunction

    // VECTORS
    function bit [63:0] make_vector(bit backward, int bx, int by, int dx, int dy);
      return {backward, 1'b0, 10'b0, 10'(bx), 10'(by), 16'(dy), 16'(dx)};
    endfunction

    function pairvec_t make_pair(int bx, int by, int fdx, int fdy, int bdx, int bdy);
      pairvec_t p;
      p.forward = make_vector(1'b0, bx, by, fdx, fdy);
      p.backward = make_vector(1'b1, bx, by, bdx, bdy);
      return p;
    endfunction

    function bit [3:0] pair_overlap(pairvec_t p);
      return model.slices_of(p.forward, model.older_slot) & model.slices_of(p.backward, !model.older_slot);
    endfunction

    // References in different slices, with the pattern (0,0) and (-5,0) and its mirror among them
    function pairvec_t free_pair(int bx, int by);
      pairvec_t p;
      int pattern;
      pattern = pick(0, 99);
      // path 1 with fewer beats than path 0, so its next pair waits for the lockstep
      if (pattern < 15)
        return make_pair(bx, by, -5, 0, 0, 0);
      for (int attempt = 0; attempt < 40; attempt++) begin
        if (pattern < 45)
          break;
        p = make_pair(bx, by, pick(-24, 24), pick(-24, 24), pick(-24, 24), pick(-24, 24));
        if (pair_overlap(p) == 0)
          return p;
      end
      return make_pair(bx, by, 0, 0, -5, 0);
    endfunction

    // Both references on at least one common slice
    function pairvec_t conflict_pair(int bx, int by);
      pairvec_t p;
      for (int attempt = 0; attempt < 200; attempt++) begin
        p = make_pair(bx, by, pick(-20, 20), pick(-20, 20), pick(-20, 20), pick(-20, 20));
        if (pair_overlap(p) != 0)
          return p;
      end
      return make_pair(bx, by, 0, 0, 16, 0);
    endfunction

    function void add_batch(int size);
      batch_sizes.push_back(size);
    endfunction

    // Vector i of waiting batch k, with the last bit on the batch's last vector
    function bit [63:0] batch_vector(int k, int i, bit backward);
      int start;
      bit [63:0] vector;
      start = 0;
      for (int j = 0; j < k; j++)
        start += batch_sizes[j];
      vector = backward ? batch_pairs[start + i].backward : batch_pairs[start + i].forward;
      if (i == batch_sizes[k] - 1)
        vector[62] = 1'b1;
      return vector;
    endfunction

    // Puts the waiting batches on the link in batch order, alternating, or in random bursts
    function void link_batches(int mode);
      int batches;
      batches = batch_sizes.size();
      for (int i = 0; i < batch_sizes[0]; i++)
        vectors.push_back(batch_vector(0, i, 1'b0));
      // backward vectors of batch k with the forward vectors of batch k + 1
      for (int k = 0; k < batches; k++) begin
        int fi;
        int bi;
        int forward_count;
        fi = 0;
        bi = 0;
        forward_count = (k + 1 < batches) ? batch_sizes[k + 1] : 0;
        while (fi < forward_count || bi < batch_sizes[k]) begin
          if (mode == BATCH_ORDER) begin
            if (bi < batch_sizes[k]) begin
              vectors.push_back(batch_vector(k, bi, 1'b1));
              bi++;
            end else begin
              vectors.push_back(batch_vector(k + 1, fi, 1'b0));
              fi++;
            end
          end else if (mode == ALTERNATE) begin
            if (fi < forward_count) begin
              vectors.push_back(batch_vector(k + 1, fi, 1'b0));
              fi++;
            end
            if (bi < batch_sizes[k]) begin
              vectors.push_back(batch_vector(k, bi, 1'b1));
              bi++;
            end
          end else begin
            int burst;
            bit take_forward;
            burst = pick(1, 6);
            take_forward = (bi >= batch_sizes[k]) || (fi < forward_count && chance(50));
            for (int j = 0; j < burst; j++) begin
              if (take_forward && fi < forward_count) begin
                vectors.push_back(batch_vector(k + 1, fi, 1'b0));
                fi++;
              end else if (!take_forward && bi < batch_sizes[k]) begin
                vectors.push_back(batch_vector(k, bi, 1'b1));
                bi++;
              end
            end
          end
        end
      end
      batch_pairs.delete();
      batch_sizes.delete();
    endfunction

    // Raster walk over the frame's blocks with references in different slices
    function void free_batches(int batches, int size, int width, int height);
      int n;
      n = 0;
      for (int k = 0; k < batches; k++) begin
        for (int i = 0; i < size; i++) begin
          batch_pairs.push_back(free_pair(n % width, (n / width) % height));
          n++;
        end
        add_batch(size);
      end
    endfunction

    // TILE WRITES UNDER READ LOAD
    // Read load on slice 0 alone: forward blocks in slot 0 columns 4n, backward in slot 1 columns 4n + 2
    function void load_batches(int batches, int size);
      for (int k = 0; k < batches; k++) begin
        for (int i = 0; i < size; i++)
          batch_pairs.push_back(make_pair(4 * pick(0, 3), pick(0, 7), 0, pick(-6, 6), 16, pick(-6, 6)));
        add_batch(size);
      end
    endfunction

    // Tags tiles of one slice, not read by the load, onto 8-sector tiles written during the load
    function void tag_written(int slice, int first_sector, int sectors, int ty0);
      int placed;
      placed = 0;
      for (int slot = 0; slot < 2 && placed < sectors; slot++) begin
        for (int tx = 0; tx < 16 && placed < sectors; tx++) begin
          if (fhs_model::slice_of(slot, tx) == slice && tx % 4 != 0) begin
            for (int ty = ty0; ty < ty0 + 4 && placed < sectors; ty++) begin
              queue_tag(slot, tx, ty, 1'b1, 8, codes_for(8), first_sector + placed);
              placed += 8;
            end
          end
        end
      end
    endfunction

    // CACHE
    // Tiles scattered over the frame, each on a tag entry of its own, until every
    // slice's pool has been filled and taken round past its end
    function void cache_fill(int count);
      restart_pool();
      tiles.delete();
      for (int n = 0; n < count; n++) begin
        int slot;
        int tx;
        int ty;
        for (int attempt = 0; attempt < 20; attempt++) begin
          slot = pick(0, 1);
          tx = pick(0, 239);
          ty = pick(0, 134);
          if (!plan[fhs_model::slice_of(slot, tx)][ty & 1][fhs_model::tag_index(slot, tx, ty)][0])
            break;
        end
        tiles.push_back(add_tile(slot, tx, ty));
      end
    endfunction

    // Aligned block on one tile for the reference of the given slot
    function pairvec_t tile_pair(tile_t t, tile_t other);
      tile_t f;
      tile_t b;
      int older;
      older = model.older_slot;
      f = (t.slot == older) ? t : other;
      b = (t.slot == older) ? other : t;
      return make_pair(0, 0, 8 * f.tx, 8 * f.ty, 8 * b.tx, 8 * b.ty);
    endfunction

    function bit is_present(tile_t t);
      return fhs_model::entry_holds(model.entry_of(t.slot, t.tx, t.ty), t.tx, t.ty);
    endfunction

    function bit is_planned(tile_t t);
      return fhs_model::entry_holds(plan[fhs_model::slice_of(t.slot, t.tx)][t.ty & 1][fhs_model::tag_index(t.slot, t.tx, t.ty)], t.tx, t.ty);
    endfunction

    // Tag entry of a tile, over all slices and both arrays
    function int entry_number(tile_t t);
      return 512 * fhs_model::slice_of(t.slot, t.tx) + 256 * (t.ty & 1) + fhs_model::tag_index(t.slot, t.tx, t.ty);
    endfunction

    // A tile of the list that the tags hold now, in the given slot
    function tile_t some_tile(int slot);
      tile_t t;
      for (int i = 0; i < 1000; i++) begin
        t = tiles[pick(0, tiles.size() - 1)];
        if (t.slot == slot && is_present(t))
          return t;
      end
      t.slot = slot;
      t.tx = 0;
      t.ty = 0;
      return t;
    endfunction

    function tile_t alias_of(tile_t t);
      tile_t a;
      a = t;
      if (chance(50))
        a.tx = t.tx + 64 * pick(1, 2);
      else
        a.ty = t.ty + 16 * pick(1, 4);
      if (a.tx > 239)
        a.tx = t.tx;
      if (a.ty > 134)
        a.ty = t.ty + 16;
      return a;
    endfunction

    // Replaces every written tile of a slot in place: clear the tag, new sectors, new tag
    function void rewrite_slot(int slot);
      foreach (written[i]) begin
        if (written[i].slot == slot) begin
          bit [63:0][31:0] pixels;
          bit [11:0] codes;
          codes = codes_for(written[i].count);
          tile_pixels(codes, pixels);
          queue_clear(slot, written[i].tx, written[i].ty);
          queue_tile(slot, written[i].tx, written[i].ty, written[i].count, codes, written[i].pointer, pixels);
          written[i].codes = codes;
        end
      end
    endfunction

    // FRAME ADVANCE
    function void advance_batches(int size);
      for (int i = 0; i < size; i++)
        batch_pairs.push_back(make_pair(pick(0, 15), pick(0, 7), pick(-12, 12), pick(-12, 12), pick(-12, 12), pick(-12, 12)));
      add_batch(size);
    endfunction

  endclass

endpackage
