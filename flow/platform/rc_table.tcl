# Per-layer RC of the flow's estimates, written by flow/platform/fit_rc.py
# from run route-r2: OpenRCX on its routed database against the
# routed length of each net on each layer (7913 signal nets over 20 um,
# least squares of the relative error). Units: kohm/um and fF/um.
# Fitted on routed lengths: median error 14.4%, 90th percentile 27.5%.

# M1 carries no signal route; the kit's values stay.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 3.29657E-02 -capacitance 1.59698E-01
set_layer_rc -layer M3 -resistance 3.34891E-02 -capacitance 1.49674E-01
set_layer_rc -layer M4 -resistance 1.84102E-02 -capacitance 1.67032E-01
set_layer_rc -layer M5 -resistance 1.92471E-02 -capacitance 1.46133E-01
set_layer_rc -layer M6 -resistance 1.20855E-02 -capacitance 1.73013E-01
set_layer_rc -layer M7 -resistance 1.29832E-02 -capacitance 1.96281E-01

# Placement: horizontal and vertical Steiner wires of 7075 nets, scaled
# by 1.006 for the least 90th-percentile error: median 15.5%,
# 90th percentile 31.4% on this run.
set_wire_rc -signal -h_resistance 1.70029E-02 -v_resistance 2.40539E-02 -h_capacitance 1.72678E-01 -v_capacitance 1.55566E-01

# Clock wires: 425 routed clock nets over 20 um. The stages after the
# tree estimate clock wires on CTS_WIRE_LAYER instead.
set_wire_rc -clock -resistance 1.85268E-02 -capacitance 1.30848E-01
