// ============================================================================
// grade_1000.sv -- grade parameter of the 1.0 GHz grade (design.json)
// ============================================================================

// Each grade's design list names one file of this package. The locked
// testbench instantiates the top without parameter overrides, so the grade
// reaches the RTL here (doc/plan.rst, section 9.1).
package diffa_grade;

    // Core clock of the grade at the slow corner, in MHz
    localparam int unsigned CLOCK_MHZ = 1000;

endpackage
