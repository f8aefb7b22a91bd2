# SLEW AND CAPACITANCE MARGINS
# The repair before routing meets Liberty's limits on global-route
# parasitics, and the setup repair's larger loads and the hold buffers that
# follow it load its nets again. In run balance, 90 data pins ended over the
# 320 ps slew limit at SS once extracted (worst 395.7 ps, place10932/A). The
# repair at global route works to 20% under the slew limits and 10% under
# the capacitance limits.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 10
