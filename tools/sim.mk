SIM_RUN = tools/poppy_sim.sh
BENCH_BUILD_RUN = tools/bench_build.sh

export SIM_RUN BENCH_BUILD_RUN
