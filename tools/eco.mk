# The testbench built on one RTL and run once for each plusargs line of a file, as sign-off
# runs it: $(1) folder, $(2) RTL folder, $(3) sources, $(4) plusargs file, $(5) period in ns.
# Each run's log is $(1)/run_N.log, N counting the lines from 1. This include is kept apart
# from tools.mk, so that a change here does not run the flow again.
define bench_runs
rm -rf $(1) && mkdir -p $(1)
$(POPPY) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --build-jobs 4 --top-module ldpc_decoder_tb -Mdir $(1)/obj -o bench -I$(2) $(3) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
number=0; while read -r plusargs; do number=$$((number + 1)); \
    $(1)/obj/bench +verilator+seed+1 $$plusargs +period_ns=$(5) > $(1)/run_$$number.log 2>&1; \
done < $(4)
endef
