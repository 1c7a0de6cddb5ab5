# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# The kit states none for them either; sign-off takes M7's 0.401 ohm a square,
# which is 1.0e-2 kohm/um at the layers' 0.04 um least width.
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.47e-1
