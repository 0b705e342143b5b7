`timescale 1ns/1ps
// Reference model of the correlator, written from the specification and the interface document
package qpc_model_pkg;
  import qpc_pkg::*;

  `include "qpc_frames.svh"
  `include "qpc_flow_table.svh"
  `include "qpc_correlator.svh"
endpackage
