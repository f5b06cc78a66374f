# ==============================================================
# flow_pnr.mk
# Layout tool command line for the flow stages
# ==============================================================

PNR_RUN = laypnr -no_splash -exit -threads $(NUM_CORES)

# Hold repair pads only the ends that miss its margin; by default it
# also pads ends that meet the margin narrowly
export HOLD_REPAIR_ARGS = -hold_missed_only
