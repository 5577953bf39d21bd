# ----------------------------------------------------------------------------
# usrx_flow.sdc
# Implementation constraints, functional clock with scan free
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ============================================================================
# Scan
# ============================================================================
# scan_en has no case analysis here, so that placement and repair see the
# shift paths and fix their hold. Its setup is a shift-mode check at 100 MHz,
# which the sign-off shift mode times, so it is not held to this period.
set_false_path -setup -from [get_ports scan_en]

# scan_mode only selects rst_n as the logic reset in shift mode. Left free, it
# puts rst_n through the bypass on every flop at this period.
set_case_analysis 0 [get_ports scan_mode]

# ============================================================================
# Port budgets (ps)
# ============================================================================
set fft_budget   355
set ldpc_budget  445
set other_budget [expr {0.3 * 889}]

source constraints/usrx_common.tcl
