# ============================================================================
# load_level.tcl
# Libraries, database and committed SDC for our own sessions
# ============================================================================

# ORFS's own loader reads the SDC that the flow wrote. Checks and views
# read the committed SDC instead, in the mode that SIGNOFF_MODE names.
proc lbs_load { database } {
  source $::env(SCRIPTS_DIR)/util.tcl
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $database
}

proc lbs_read_sdc { } {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc lbs_database { stage } {
  if { [info exists ::env(LBS_DATABASE)] } {
    return $::env(LBS_DATABASE)
  }
  return $::env(LBS_ROOT)/build/$::env(DESIGN_NAME)/$stage.odb
}
