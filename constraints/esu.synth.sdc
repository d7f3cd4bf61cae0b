# ==========================================================================
# esu.synth.sdc  synthesis budgets of the top level
# ==========================================================================
# Times in ps, loads in fF.

source constraints/esu.func.sdc

# South edge inputs
# Behind the built tree the input budgets count from the registers' mean
# clock arrival, and the derates on a 700 ps tree take about 70 ps from
# each input path, with hold padding on top. Synthesis sees ideal clocks,
# so it times the ingress inputs 100 ps later than the functional budget.
set_input_delay {*}$core_clock -max [expr {$south_budget + 100}] $edge_inputs
