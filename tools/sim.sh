# ==========================================================================
# sim.sh  simulator command lines for the check scripts
# ==========================================================================

# Installed check
sim_available() {
  command -v poppy >/dev/null 2>&1
}

sim_version() {
  poppy --version 2>&1 | head -n 1
}

# Cell models as libraries
# The argument is a file that names one cell model a line.
sim_cell_options() {
  local model
  while read -r model; do
    if [ -n "$model" ]; then
      printf '%s\n' -v "$model"
    fi
  done < "$1"
}

# Four-state run
# Arguments: top module, file list, cell model list, then plusargs. The
# cells' specify blocks are left out, because the run is without delays.
sim_four_state() {
  local top=$1
  local list=$2
  local cells=$3
  shift 3
  local options
  mapfile -t options < <(sim_cell_options "$cells")
  poppy sim --top "$top" -f "$list" "${options[@]}" -nospecify --threads 1 --build-threads 2 "$@"
}

# Two-state bench binary
# Arguments: top module, build folder, file list, cell model list. The
# binary is written as FOLDER/TOP. Unassigned and uninitialized bits start
# at 0, so that two designs with the same port behavior run exactly alike.
sim_build_binary() {
  local top=$1
  local folder=$2
  local list=$3
  local cells=$4
  local options
  mapfile -t options < <(sim_cell_options "$cells")
  poppy verilate --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign 0 --x-initial 0 --top-module "$top" -Mdir "$folder" -o "$top" \
    -f "$list" "${options[@]}"
}

# Bench binary as sign-off builds it
# Arguments: top module, build folder, file list, cell model list. The
# binary is written as FOLDER/TOP. Every unset bit starts at a random value
# of its own, as in sign-off's bench runs.
sim_bench_binary() {
  local top=$1
  local folder=$2
  local list=$3
  local cells=$4
  local options
  mapfile -t options < <(sim_cell_options "$cells")
  poppy verilate --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
    --x-assign unique --x-initial unique --top-module "$top" -Mdir "$folder" -o "$top" \
    -f "$list" "${options[@]}"
}

# One run of a bench binary with sign-off's seed
# Arguments: binary, then plusargs
sim_bench_run() {
  local binary=$1
  shift
  "$binary" +verilator+seed+1 "$@"
}
