# ============================================================================
# layout_settings.tcl : laypnr settings beside the OpenROAD scripts
# ============================================================================

# laypnr's repairs also buffer nets that switching neighbours could slow,
# over and into hardened blocks, although no sign-off limit asks for it. At
# the top it flagged about 3,500 such pins on global routes, so the cures
# are off.
set_signoff_parts -noise_cures 0

# At the top, hold repair pads only the ends that miss the margin, where
# laypnr would otherwise keep slack in hand at ends that meet it too. There
# the padding took 2,581 hold buffers on global routes and left them 146 ps
# short of setup, against 894 buffers and 36 ps to spare.
if {$::level eq "conv_top"} {
  set ::hold_repair_options {-hold_missed_only}
}
