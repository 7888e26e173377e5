# Top final report settings

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero, so that the
# drop analysis on the supply straps can run.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
