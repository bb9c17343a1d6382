# Final report set-up
# The platform gives M8 and M9 no resistance, and the grid's supply straps lie there, so the drop analysis would stop
# (PSM-0021). The values are the extraction rules' sheet figures for the two layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
