// ============================================================================
// mir_defines.svh : build size and top name, with their defaults
// ============================================================================

`ifndef MIR_DEFINES_SVH
`define MIR_DEFINES_SVH

// The defaults build the 768-context block. MIR_LEVEL_1K names the
// derivative's top (shavano_mir.sv) and gives its size, which its design
// description also passes one by one to the bench and the model.
`ifdef MIR_LEVEL_1K
`ifndef MIR_CTX_ENTRIES
`define MIR_CTX_ENTRIES 1024
`endif
`ifndef MIR_LOG_SETS
`define MIR_LOG_SETS 512
`endif
`endif

`ifndef MIR_CTX_ENTRIES
`define MIR_CTX_ENTRIES 768
`endif

`ifndef MIR_LOG_SETS
`define MIR_LOG_SETS 256
`endif

`endif
