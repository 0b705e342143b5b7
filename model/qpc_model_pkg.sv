`timescale 1ns/1ps
// Reference model of the correlator, written from the specification and the interface document
package qpc_model_pkg;
  import qpc_pkg::*;

  `include "frames.svh"
  `include "flow_table.svh"
  `include "correlator.svh"
endpackage
