// Sizes shared by the units of Chiavari-MRC.
package mrc_pkg;

  // Correlator timing hypotheses, one value for both products
  localparam int N_HYP = 4;

endpackage
