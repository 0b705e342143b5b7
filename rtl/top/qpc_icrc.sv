// ICRC check, 32 bytes a cycle
//
// We run the reflected CRC-32 over the covered region one beat per cycle. The first beat starts from a seed that
// already holds the eight 0xFF bytes of the prefix, and its Ethernet lanes are zeroed, which leaves a zero state
// untouched. The beat that holds the region's last byte is zeroed behind that byte, so the state ends as the
// true CRC register advanced over k zero bytes. Instead of undoing those zero bytes we compare the state with the
// register residue advanced by the same k bytes, one constant per end lane.
module qpc_icrc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,  // beat is inside the covered region
  input  logic         beat_first,
  input  logic         beat_second,
  input  logic         beat_vlan,   // IPv4 header at byte 18 instead of 14
  input  logic         beat_end,    // region ends in this beat
  input  logic [4:0]   end_lane,    // lane of the region's last byte, held until icrc_good is read
  input  logic [255:0] beat_data,
  output logic         icrc_good    // from the cycle after the end beat until the next first beat
);

  localparam logic [31:0] POLY    = 32'hEDB88320;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  typedef logic [31:0][255:0] data_rows_t;
  typedef logic [31:0][31:0]  state_rows_t;

  function automatic logic [31:0] crc_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] c;
    c = state ^ {24'd0, data};
    for (int b = 0; b < 8; b++) c = c[0] ? ((c >> 1) ^ POLY) : (c >> 1);
    return c;
  endfunction

  function automatic logic [31:0] crc_zeros(input logic [31:0] state, input int count);
    logic [31:0] c;
    c = state;
    for (int n = 0; n < count; n++) c = crc_byte(c, 8'h00);
    return c;
  endfunction

  // Effect of each data bit of a beat, from a zero state
  function automatic data_rows_t data_rows();
    data_rows_t  rows;
    logic [31:0] column;
    rows = '0;
    for (int j = 0; j < 256; j++) begin
      column = crc_zeros(crc_byte(32'd0, 8'(1 << (j % 8))), 31 - j / 8);
      for (int i = 0; i < 32; i++) rows[i][j] = column[i];
    end
    return rows;
  endfunction

  // Effect of each state bit over 32 zero bytes
  function automatic state_rows_t state_rows();
    state_rows_t rows;
    logic [31:0] column;
    rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc_zeros(32'd1 << j, 32);
      for (int i = 0; i < 32; i++) rows[i][j] = column[i];
    end
    return rows;
  endfunction

  function automatic logic [31:0] prefix_state();
    logic [31:0] c;
    c = 32'hFFFFFFFF;
    for (int n = 0; n < 8; n++) c = crc_byte(c, 8'hFF);
    return c;
  endfunction

  function automatic state_rows_t residue_by_lane();
    state_rows_t table_out;
    for (int lane = 0; lane < 32; lane++) table_out[lane] = crc_zeros(RESIDUE, 31 - lane);
    return table_out;
  endfunction

  localparam data_rows_t  DATA_ROWS  = data_rows();
  localparam state_rows_t STATE_ROWS = state_rows();
  localparam state_rows_t RESIDUES   = residue_by_lane();

  // The state after the prefix, advanced over the zeroed Ethernet lanes
  localparam logic [31:0] SEED_PLAIN = crc_zeros(prefix_state(), 32 - 14);
  localparam logic [31:0] SEED_VLAN  = crc_zeros(prefix_state(), 32 - 18);

  // Lanes of the first two beats, without and with the tag
  localparam logic [31:0] FIRST_ZERO_PLAIN = 32'h0000_3FFF;
  localparam logic [31:0] FIRST_ZERO_VLAN  = 32'h0003_FFFF;
  localparam logic [31:0] FIRST_FF_PLAIN   = (32'd1 << 15) | (32'd1 << 22) | (32'd1 << 24) | (32'd1 << 25);
  localparam logic [31:0] FIRST_FF_VLAN    = (32'd1 << 19) | (32'd1 << 26) | (32'd1 << 28) | (32'd1 << 29);
  localparam logic [31:0] SECOND_FF_PLAIN  = (32'd1 << 8) | (32'd1 << 9) | (32'd1 << 14);
  localparam logic [31:0] SECOND_FF_VLAN   = (32'd1 << 12) | (32'd1 << 13) | (32'd1 << 18);

  logic [31:0]  lane_zero;
  logic [31:0]  lane_ff;
  logic [31:0]  tail;
  logic [255:0] masked;
  logic [31:0]  data_part;
  logic [31:0]  state_part;
  logic [31:0]  crc_q;

  // Lane masks
  always_comb begin
    for (int lane = 0; lane < 32; lane++) tail[lane] = lane > end_lane;
    lane_zero = ({32{beat_first}} & (beat_vlan ? FIRST_ZERO_VLAN : FIRST_ZERO_PLAIN))
              | ({32{beat_end}} & tail);
    lane_ff   = ({32{beat_first}}  & (beat_vlan ? FIRST_FF_VLAN  : FIRST_FF_PLAIN))
              | ({32{beat_second}} & (beat_vlan ? SECOND_FF_VLAN : SECOND_FF_PLAIN));
    for (int lane = 0; lane < 32; lane++)
      masked[8*lane +: 8] = lane_ff[lane] ? 8'hFF : (lane_zero[lane] ? 8'h00 : beat_data[8*lane +: 8]);
  end

  // One beat of CRC, as one parity tree per state bit
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data_part[i]  = ^(masked & DATA_ROWS[i]);
      state_part[i] = beat_first ? (beat_vlan ? SEED_VLAN[i] : SEED_PLAIN[i]) : ^(crc_q & STATE_ROWS[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)          crc_q <= '0;
    else if (beat_valid) crc_q <= data_part ^ state_part;
  end

  assign icrc_good = crc_q == RESIDUES[end_lane];

endmodule
