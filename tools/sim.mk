# Testbench runs in the four-state simulator

# Command of one bench run, less its plusargs: $(1) files. Each run
# simulates and compiles on one thread, so that runs can go side by side.
BENCH_THREADS ?= 1
BENCH_SIM = $(SIM) --timescale 1ns/1ps --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) -Itb -Imodel \
	--top zru_tb $(1)
