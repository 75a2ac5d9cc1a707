# SIMULATION OF THE PROJECT'S OWN CHECKS
# $(1) is the testbench top, $(2) its file list and $(3) the log. Poppy runs
# in four states from x everywhere, takes no cell timing, and exits 1 on
# $error, so a failed check stops the recipe.
CHECK_SIM_THREADS ?= 3

check_sim = $(SIM) sim -f $(2) --top $(1) -nospecify --timescale 1ns/1ps --seed 1 \
            --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) > $(3) 2>&1
