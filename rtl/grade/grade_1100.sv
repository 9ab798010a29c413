// ============================================================================
// grade_1100.sv -- grade parameter of the 1.1 GHz grade (design_1100.json)
// ============================================================================

// Each grade's design list names one file of this package. The locked
// testbench instantiates the top without parameter overrides, so the grade
// reaches the RTL here (doc/plan.rst, section 9.1).
package diffa_grade;

    // Core clock of the grade at the slow corner, in MHz
    localparam int unsigned CLOCK_MHZ = 1100;

endpackage
