# ============================================================================
# sources.mk
# Source and constraint files of both levels
# ============================================================================

# The clock gate and clock mux wrappers are replaced by kit cells
LBS_REPLACED_RTL = lbs_clock_gate.v lbs_clock_mux.v

LBS_RTL_FILES   = $(filter-out $(addprefix $(LBS_ROOT)/rtl/,$(LBS_REPLACED_RTL)), \
                    $(sort $(wildcard $(LBS_ROOT)/rtl/*.v)))
LBS_SYNTH_FILES = $(sort $(wildcard $(LBS_ROOT)/flow/synth/*.v))

lbs_sdc = $(LBS_ROOT)/constraints/$(1).sdc
