# laypnr options of the ECO stage

# laypnr's timing repair may move cells along late paths, released ones too.
set eco_repair_options {-skip_cell_moves}
