# ==============================================================
# zonda_bsy_1200_func.sdc
# Functional mode, 1,200 MHz grade
# ==============================================================

# --------------------------------------------------------------
# Clock and port budgets of the grade, in ps
# --------------------------------------------------------------

set grade_clk_period     833
set grade_sample_input   372
set grade_port_delay     416
set grade_thru_delay     416
set grade_symbol_output  332

source [file join [file dirname [info script]] zonda_bsy_func_body.sdc]
