# Logic is sized and buffered but not rebuilt, so that the scan muxes and
# scan output gates keep their form and the equivalence check stays quick.
set_opt_config -keep_logic 1
