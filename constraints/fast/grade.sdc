# speed grade
# The core_clk period and the figures that follow it, in ps. The 1.2 GHz grade of
# release 1.1 keeps each port budget's share of release 1.0's period: ingest 450 ps,
# egress 400 ps and soft-read request 350 ps of 889 ps become 422, 375 and 328 ps of
# 833 ps, and the core scan ports take the soft-read request budget (specification,
# section "Budgets"). The other files of this folder are links to those of release 1.0.
set core_period 833
set ingest_budget 422
set egress_budget 375
set request_budget 328
