# poppy runs the shift testbench in four states on the netlist, with the kit's cell models and
# without their specify blocks, and exits 1 on $error
SCAN_SIM_TIMEOUT_S ?= 1200

# $(call SCAN_SIM,FILE_LIST,LOG)
SCAN_SIM = timeout $(SCAN_SIM_TIMEOUT_S) poppy sim -f $(1) --top check_scan_tb -nospecify \
           --threads $(CHECK_THREADS) --seed 1 > $(2) 2>&1
