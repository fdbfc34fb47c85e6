// ============================================================================
// mir_defines.svh : build size and top name, with their defaults
// ============================================================================

`ifndef MIR_DEFINES_SVH
`define MIR_DEFINES_SVH

// The defaults build the 768-context block. A derivative sets all three.
`ifndef MIR_TOP
`define MIR_TOP shavano_mir
`endif

`ifndef MIR_CTX_ENTRIES
`define MIR_CTX_ENTRIES 768
`endif

`ifndef MIR_LOG_SETS
`define MIR_LOG_SETS 256
`endif

`endif
