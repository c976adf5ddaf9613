# Top final report hook

# Give M8 and M9 their resistance
# The platform leaves both without one, which stops the final report's drop analysis, so they take
# the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
