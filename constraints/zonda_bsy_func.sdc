# ==============================================================
# zonda_bsy_func.sdc
# Functional mode, 1,062.5 MHz grade
# ==============================================================

# --------------------------------------------------------------
# Clock and port budgets of the grade, in ps
# --------------------------------------------------------------

set grade_clk_period     941
set grade_sample_input   420
set grade_port_delay     470
set grade_thru_delay     470
set grade_symbol_output  375

source [file join [file dirname [info script]] zonda_bsy_func_body.sdc]
