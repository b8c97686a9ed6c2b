SIM_RUN = tools/poppy_sim.sh

export SIM_RUN
