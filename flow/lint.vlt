`verilator_config

// the package declares the constants of every unit, and one build reads only some of them
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/ets_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/ets_pkg.sv" -match "*record*"

// both variant files define ets_variant_pkg, so neither can carry the package name
lint_off -rule DECLFILENAME -file "*rtl/variant/variant_*.sv"

// unit files are named without the ets_ prefix of their module
lint_off -rule DECLFILENAME -file "*rtl/shell/*.sv"
lint_off -rule DECLFILENAME -file "*rtl/core/*.sv"
lint_off -rule DECLFILENAME -file "*rtl/top/*.sv"
