# flow settings of the 1.2 GHz grade that differ from release 1.0's, read last by
# flow/settings.tcl

# The grade's placement spreads the ingest registers over a band 145 um wide, and one
# group of 24 on one buffer read 74 ps of clock slew at SS after routing (limit 60 ps).
set port_group_span 60

# After the recovery, sign-off's own extraction read 323.5 ps of slew on one buffer's output
# where the recovery's had it under the cells' 320 ps limit: the recovery keeps 5% of it.
set recover_max_transition 304
