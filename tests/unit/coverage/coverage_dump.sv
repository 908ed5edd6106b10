// ============================================================================
// coverage_dump.sv - writes line coverage when the model is finalized
// ============================================================================

module coverage_dump;

    import "DPI-C" function void coverage_dump_write();

    final coverage_dump_write();

endmodule

// COVERAGE_TOP names the top module of the image being built
bind `COVERAGE_TOP coverage_dump coverage_dump ();
