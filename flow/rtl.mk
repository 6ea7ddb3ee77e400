# RTL OF EACH LEVEL
# The top's own modules; the partition takes every other file. The top reads the partition as its
# Liberty view and shares only the wrappers of the clock gate and the synchronizer.
TOP_ONLY_RTL = pinnacle_ctx apb_regfile handshake_source handshake_dest core_config seam_buffer \
               row_sequencer reset_sync reset_stage control_stage sram_128x64
SHARED_RTL = clock_gate sync_cell

ALL_RTL = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
TOP_RTL = $(filter $(foreach name,$(TOP_ONLY_RTL) $(SHARED_RTL),%/$(name).sv),$(ALL_RTL))
PARTITION_RTL = $(filter-out $(foreach name,$(TOP_ONLY_RTL),%/$(name).sv),$(ALL_RTL))
