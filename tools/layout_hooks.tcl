# Options of the layout tool that OpenROAD lacks, sourced by the stage scripts after flow/settings.tcl

# clock tree bounds
# The tree builder spends skew on timing unless a limit bounds it, and the
# port registers must stay near the mean arrival. The slew aim at the
# registers is set at the slow corner, below the typical limit.
set clock_tree_hook_options [list -max_skew $clock_max_skew -max_sink_slew 55]

# Repairs otherwise also buffer against crosstalk, which no limit asks for.
set_signoff_parts -noise_cures 0

# ECO repair
# On a routed block the repair changes only cells of failing paths and
# moves none of the others, so few nets are routed again.
set eco_repair_hook_options {-few_cells -skip_cell_moves}
