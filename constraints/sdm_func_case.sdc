# Childers-SDM functional mode, scan off

# scan_en must be low in functional operation. The layout flow leaves it free so that shift
# paths get hold repair, and sign-off adds this file ahead of sdm_func.sdc.
set_case_analysis 0 [get_ports scan_en]
