# ============================================================================
# sources.mk
# Source and constraint files of both levels
# ============================================================================

# The clock gate and clock mux wrappers are replaced by kit cells
LBS_REPLACED_RTL = lbs_clock_gate.v lbs_clock_mux.v

LBS_RTL_FILES   = $(filter-out $(addprefix $(LBS_ROOT)/rtl/,$(LBS_REPLACED_RTL)), \
                    $(sort $(wildcard $(LBS_ROOT)/rtl/*.v)))
LBS_SYNTH_FILES = $(sort $(wildcard $(LBS_ROOT)/flow/synth/*.v))

# A level without its committed SDC runs on a trial SDC under build/
lbs_sdc = $(if $(wildcard $(LBS_ROOT)/constraints/$(1).sdc), \
            $(LBS_ROOT)/constraints/$(1).sdc, \
            $(LBS_ROOT)/build/$(1)/trial.sdc)
