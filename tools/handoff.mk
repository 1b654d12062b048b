# Hand-off views: extraction and the read-back run in OpenROAD, which reads the final DEF and the
# LEF views as sign-off and chip integration do

HANDOFF_TOOL := openroad
HANDOFF_RUN = $(HANDOFF_TOOL) -exit -no_init -no_splash -threads $(THREADS)
