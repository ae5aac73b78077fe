# Memory BIST simulation

# Run BIST on the final netlists of both levels
mbist-sim: build/erl_corr/final.odb build/pitaya_erl/final.odb
	scripts/mbist_sim/run.sh

.PHONY: mbist-sim
