# LAYERS
# Per-micron values fitted by least squares to the extracted signal nets of
# the release 1.0.1 block against their routed length on each layer (see
# "Parasitic estimate against extraction"). M1 carries no routing and keeps
# the platform's values.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 3.08163E-02 -capacitance 1.92470E-01
set_layer_rc -layer M3 -resistance 3.15728E-02 -capacitance 1.54850E-01
set_layer_rc -layer M4 -resistance 1.74687E-02 -capacitance 2.07190E-01
set_layer_rc -layer M5 -resistance 1.77601E-02 -capacitance 1.77190E-01
set_layer_rc -layer M6 -resistance 1.10103E-02 -capacitance 1.75300E-01
set_layer_rc -layer M7 -resistance 1.12693E-02 -capacitance 1.83780E-01

# VIAS
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# PLACEMENT WIRES
# The signal capacitance is the platform's, scaled by the median ratio of the
# placement estimate to extraction (1.091). The signal resistance stays at the
# platform's value. Extraction reads about 1.8 times more on short nets, but
# three quarters of their extracted resistance is in the vias. Raised to match
# the long nets, it over-estimated their wire delay (99th percentile +10.4 ps
# against +5.7 ps at FF), which hides hold. The clock wire takes the M5
# values, as the clock tree stage sets them.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.58870E-01
set_wire_rc -clock -layer M5
