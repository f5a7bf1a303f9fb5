# Simulator commands of the benches, included by scripts/sims.mk and scripts/bench_width.mk

SIM_THREADS ?= 4

# run_sim LOG, TOPS, OPTIONS AND FILES: one compile and run, exit status 1 on a bench error
run_sim = poppy sim --threads $(SIM_THREADS) --seed $(SEED) $(foreach top,$2,--top $(top)) $3 > $1 2>&1

# Netlists with the kit's cell models, their timing left out
SIM_GATE := -nospecify
sim_define = +define+$1
sim_incdir = +incdir+$1
sim_plusarg = +$1
