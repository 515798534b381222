// ----------------------------------------------------------------------------
// lint.vlt
// Lint waivers for test models
// ----------------------------------------------------------------------------
`verilator_config
lint_off -file "*models/*"
