// The late change's logic at its cut points in the routed slice
module qpc_length_check_cut
  import qpc_pkg::*;
(
  input  logic                   evt_gclk,
  input  logic                   rst_n,
  input  logic                   kind_n,
  input  logic [7:0]             opcode_n,
  input  logic [3:0]             code_q,
  input  logic [SLICE_EVT_W-5:0] record_n,
  output logic [3:0]             code
);

  // The descriptor and event registers' flops give only their inverted
  // outputs. The code bits come from the nets ahead of their port buffers.
  logic [DESC_W-1:0]      desc;
  logic [SLICE_EVT_W-1:0] record;
  logic [SLICE_EVT_W-1:0] checked;

  always_comb begin
    desc                       = '0;
    desc[DESC_KIND]            = !kind_n;
    desc[DESC_OPCODE_LSB +: 8] = ~opcode_n;
  end

  assign record = {code_q, ~record_n};

  qpc_length_check u_check (
    .evt_gclk   (evt_gclk),
    .rst_n      (rst_n),
    .desc       (desc),
    .evt_record (record),
    .evt_data   (checked)
  );

  assign code = checked[SLICE_EVT_W-1 -: 4];

endmodule
