# Broken copy for the spare check: the database with the first listed
# combinational spare removed, written to SPARE_BROKEN. The check must fail
# on it.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]

set_thread_count [env_value LAYOUT_THREADS 4]
read_physical_views
read_db [env_value SPARE_DATABASE]
set block [ord::get_db_block]
foreach entry [read_spare_list [env_value SPARE_LIST]] {
  lassign $entry name master island role
  if {$role ni $::spare_flop_roles && $role ni $::spare_tie_roles} {
    # dont_touch refuses the removal: lifted on this copy alone, from the cell
    # and the tie nets on its pins
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    puts "spare break: removed $name ($master)"
    break
  }
}
write_db [env_value SPARE_BROKEN]
