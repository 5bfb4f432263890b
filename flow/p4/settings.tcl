# Derivative D4 floorplan settings, read after the base's

# Floorplan
# CDF1 is left out, so the north row holds three macros and clk_core enters in the gap
# between FS0 and FS1.
set north_row {cdf0 fs0 fs1}
set clock_gap {fs0 fs1}
set macro_patterns {
  cdf0 *g_table*0*u_cdf?u_macro
  fs0 *g_state*0*u_fs?u_macro
  fs1 *g_state*1*u_fs?u_macro
  l6 *u_l6?u_macro
  l7 *u_l7?u_macro
  l8 *u_l8?u_macro
  l9 *u_l9?u_macro
}

# The core is about 3,780 um wide, too narrow for the base's south row start at 1,500 um.
# The row's start follows from the core width instead (stage 1), so that it ends the east
# reserve short of the core's east edge.
set south_start {}

# Spares
# No respin is planned on this layout, so it takes no clusters for one.
set spare_respin_groups {}
# D4 keeps the outer half of each south channel free, as laid out.
set south_channel_free 0.5
