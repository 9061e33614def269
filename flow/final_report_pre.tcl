# ----------------------------------------------------------------------------
# final_report_pre.tcl    Resistance of the power-only layers
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the final report's
# IR analysis (PSM-0021). Their sheet resistance from the extraction rules is
# set here, in ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
