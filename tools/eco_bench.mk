# Simulator command line of the frame identity runs: four states, kit models without timing
# $(call ECO_BENCH_RUN,FILES,PLUSARGS)
ECO_BENCH_RUN = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	--top kumara_tb --seed 1 $(1) $(2) +period_ns=7.5
