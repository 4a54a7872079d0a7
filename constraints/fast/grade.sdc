# speed grade
# The core_clk period and the figures that follow it, in ps. The 1.2 GHz grade of
# release 1.1 keeps each port budget's share of release 1.0's period, and the core scan
# ports take the soft-read request budget (specification, section "Budgets"). The other
# files of this folder are links to those of release 1.0.
set core_period 833
set ingest_budget 422
set egress_budget 375
set request_budget 328
