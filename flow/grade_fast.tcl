# flow settings of the 1.2 GHz grade that differ from release 1.0's, read last by
# flow/settings.tcl

# After the recovery, sign-off's own extraction read 323.5 ps of slew on one buffer's output
# where the recovery's had it under the cells' 320 ps limit: the recovery keeps 5% of it.
set recover_max_transition 304
