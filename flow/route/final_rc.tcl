# ============================================================================
# final_rc.tcl
# Top's strap resistance and net names before the final views
# ============================================================================

# The platform gives M8 and M9 no resistance, and the final report's
# grid analysis stops on the top's straps there (PSM-0021). The values are
# those of the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.44656e-03 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.89465e-03 -capacitance 1e-10

# A net named like an instance makes the Verilog netlist illegal and the
# SPEF ambiguous. The channel buffers of run 12 named their far nets after
# themselves, so such nets are renamed before the netlist, the SPEF and the
# database are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 969 "$renamed nets renamed apart from instances"
