// ----------------------------------------------------------------------------
// lint.vlt -- lint waivers for the kit's memory models
// ----------------------------------------------------------------------------

`verilator_config

// The fakeram models come with the PDK and are not edited here.
lint_off -file "*/platforms/asap7/verilog/*"
lint_off -file "*/unit_infra/models/*"
