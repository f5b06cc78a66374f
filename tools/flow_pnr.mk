# ==============================================================
# flow_pnr.mk
# Layout tool command line for the flow stages
# ==============================================================

PNR_RUN = laypnr -no_splash -exit -threads $(NUM_CORES)
