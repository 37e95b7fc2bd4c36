# Wire and via values for the estimates on global routes
# Fitted by scripts/rc_fit.py to the extraction of route-clkpad's pass-15
# database (29,869 nets of 5 um or more, runs/route-clkpad.rst). The
# platform's table read the capacitance 14% low and M2 to M4 resistance up to
# a third high, so the repair on the global routes worked on delays about
# 130 to 165 ps short of the detailed route's on the pick loop. M1 and the
# placement estimate keep the platform's values.
set_layer_rc -layer M2 -resistance 2.97173E-02 -capacitance 2.08162E-01
set_layer_rc -layer M3 -resistance 3.12809E-02 -capacitance 1.71770E-01
set_layer_rc -layer M4 -resistance 1.80105E-02 -capacitance 2.25243E-01
set_layer_rc -layer M5 -resistance 1.89888E-02 -capacitance 1.87858E-01
set_layer_rc -layer M6 -resistance 1.18701E-02 -capacitance 2.10125E-01
set_layer_rc -layer M7 -resistance 1.25016E-02 -capacitance 1.97448E-01
set_layer_rc -via V1 -resistance 1.75664E-02
set_layer_rc -via V2 -resistance 1.77365E-02
set_layer_rc -via V3 -resistance 1.77106E-02
set_layer_rc -via V4 -resistance 1.22600E-02
set_layer_rc -via V5 -resistance 1.22055E-02
set_layer_rc -via V6 -resistance 8.56222E-03
