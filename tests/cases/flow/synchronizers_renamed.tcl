# Every instance inside a module moves to a path that no synchronizer has.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string first / [$inst getName]] >= 0} { $inst rename moved_[$inst getName] }
}
