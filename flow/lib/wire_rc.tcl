# Wire RC for the placement and global-route estimates
# Each routing layer has the platform's figure scaled to the extraction of
# run 09's routed database, per micron of route guide (record of run 10).
# The platform's figures come from other designs and read this one 8 to 12%
# low in capacitance on M3 to M5 and 31% low on M7, probably from the
# dense M8 grid above it.
# M1 carries no signal route and keeps the platform's figure.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 3.839E-02 -capacitance 1.736E-01
set_layer_rc -layer M3 -resistance 3.773E-02 -capacitance 1.729E-01
set_layer_rc -layer M4 -resistance 2.126E-02 -capacitance 2.076E-01
set_layer_rc -layer M5 -resistance 1.936E-02 -capacitance 1.857E-01
set_layer_rc -layer M6 -resistance 1.109E-02 -capacitance 1.649E-01
set_layer_rc -layer M7 -resistance 1.233E-02 -capacitance 1.925E-01

# Placement estimates, as the platform
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01

# Vias, as the platform
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
