// Package of the unit-cell negative tests, at the planned five lanes
package orf_pkg;
  localparam int LANES = 5;
endpackage
