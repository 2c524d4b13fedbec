# ULSYNC layer parasitics for estimates

source $platform_rc_script

# Calibrate layer capacitance against extraction
# Each value is the capacitance that OpenRCX extracted on the layer in the first routed pass (run f1),
# divided by the layer's global-route length there, so that estimate_parasitics -global_routing
# gives the extracted total per layer. The platform's Metal5 value is half of what the extraction
# finds, and on Metal2 the global routes count pin access that the detailed router keeps on Metal1.
# TopMetal1 has no platform value and took the technology LEF's, 7% low.
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 8.61E-05
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.86E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.78E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.78E-04
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.20E-04
