# workload activity of a netlist as SAIF, built two-state from a random start:
# $(1) folder, $(2) sources, $(3) plusargs, $(4) log
define workload_activity
rm -rf $(1)/obj
$(POPPY) verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --build-jobs 4 --top-module ldpc_decoder_tb -Mdir $(1)/obj -o bench \
    -I$(RTL_DIR) $(2) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
$(1)/obj/bench +verilator+rand+reset+2 +verilator+seed+1 $(3) >> $(4) 2>&1 || { tail -20 $(4); exit 1; }
grep -q "^BENCH PASS" $(4) || { tail -20 $(4); exit 1; }
endef
