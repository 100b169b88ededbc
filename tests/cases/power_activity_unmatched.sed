# Activity case: every pin and port name of the workload's file gets a prefix that no instance
# has, so the file annotates nothing. The report must stop on it.
# Expected: FAIL the activity file annotates 0 of
s/^\(set  *"[^(]*(\)/\1unplaced./
