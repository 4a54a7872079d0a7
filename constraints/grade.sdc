# speed grade
# The core_clk period and the figures that follow it, in ps. Release 1.0 runs at
# 1.125 GHz. Each port budget keeps its share of the period in every grade, and the core
# scan ports take the soft-read request budget (specification, section "Budgets"). A
# grade's folder holds its own copy of this file and links to the others.
set core_period 889
set ingest_budget 450
set egress_budget 400
set request_budget 350
