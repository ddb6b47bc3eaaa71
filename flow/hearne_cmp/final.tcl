# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis (PSM-0021) now that the die grid has straps there. The values
# are the extraction rules' sheet resistance of those layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
