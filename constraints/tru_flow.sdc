# Layout constraints: the functional mode with scan_en left free, so that repair also sees the shift paths

source constraints/tru_func.sdc

# Shift paths need hold repair in layout, and sign-off's shift mode holds scan_en at 1.
unset_case_analysis [get_ports scan_en]

# Both sign-off modes hold scan_en by case analysis, so no mode times it, and the chip switches it only while
# the clocks run at 100 MHz. At gpu_clk its tree to 25,000 flops would miss setup by far, so the layout keeps
# only its hold check.
set_false_path -setup -from [get_ports scan_en]
