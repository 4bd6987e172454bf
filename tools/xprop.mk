# poppy runs the reset testbench in four states, from unknown registers, with the kit's cell
# models and without their specify blocks, and exits 1 on $error
XPROP_SIM_TIMEOUT_S ?= 600

# $(call XPROP_SIM,FILE_LIST,LOG)
XPROP_SIM = timeout $(XPROP_SIM_TIMEOUT_S) poppy sim -f $(1) --top check_xprop_tb -nospecify \
            --threads $(CHECK_THREADS) --seed 1 > $(2) 2>&1
