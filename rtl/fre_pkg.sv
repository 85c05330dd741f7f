// FRE shared parameters
package fre_pkg;

  // accumulator contexts per lane, 1 to 3
  localparam int CONTEXTS = 2;

endpackage
