# FUNCTIONAL ECO
# The start's worst hold slack at FF is 10 ps on the flow's own extraction,
# so hold is repaired below 5 ps only, which leaves the start's paths alone.
set eco_patch_hold_margin 5.0
set eco_patch_hold_gate 5.0
