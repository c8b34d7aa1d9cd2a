`verilator_config
// Trace only the engine for the power windows. With the bench's own signals traced, Verilator
// 5.046 stops with an internal error in V3Localize ("AstVarRef not under function") while it
// builds the SAIF-traced bench; the power needs only the activity below the bench's dut.
tracing_off -file "*tb/pde_top_tb.sv"

// Keep every module an instance of its own. Inlined into the bench's dut, the top's units lost
// their signals with the bench file's tracing, and the slice clock gates went unannotated.
no_inline -module "*"
