// The whole correlator as seen at its ports: ingress, completions, slices, records, registers

class correlator_model;
  slice_model slices[4];
  bit [2:0]   mtu_code;

  bit [31:0]  top_packets;
  bit [31:0]  top_non_roce;
  bit [31:0]  top_malformed;
  bit [31:0]  top_icrc_fail;
  bit [31:0]  top_completions;
  bit [31:0]  top_cpl_dropped;
  bit [31:0]  top_events;

  // Per slice: operations waiting for their EVICT record, and records expected in order
  desc_t      waiting[4][$];
  expect_t    expected[4][$];

  string      errors[$];
  int         records_checked;
  int         evictions;

  function new();
    for (int s = 0; s < 4; s++)
      slices[s] = new(s);
    records_checked = 0;
    evictions = 0;
    reset_core();
  endfunction

  // Everything that rst_n clears
  function void reset_core();
    for (int s = 0; s < 4; s++) begin
      slices[s].reset();
      waiting[s].delete();
      expected[s].delete();
    end
    mtu_code = 3'd2;
    top_packets = 0;
    top_non_roce = 0;
    top_malformed = 0;
    top_icrc_fail = 0;
    top_completions = 0;
    top_cpl_dropped = 0;
    top_events = 0;
  endfunction

  function void error(string text);
    errors.push_back(text);
  endfunction

  // Takes operations of one slice while none of them waits for a record
  function void run_slice(int s);
    expect_t e;
    while (waiting[s].size() != 0 && slices[s].need(waiting[s][0]) == OP_READY) begin
      if (slices[s].process(waiting[s][0], 0, e))
        expected[s].push_back(e);
      void'(waiting[s].pop_front());
    end
  endfunction

  function void dispatch(desc_t d);
    waiting[d.slice].push_back(d);
    run_slice(int'(d.slice));
  endfunction

  // A frame whose last beat was taken
  function frame_class_t packet_in(const ref bytes_t frame, output desc_t d);
    frame_class_t kind = parse_frame(frame, mtu_code, d);
    case (kind)
      FRAME_NON_ROCE:  top_non_roce++;
      FRAME_MALFORMED: top_malformed++;
      default: begin
        top_packets++;
        if (!d.icrc_ok)
          top_icrc_fail++;
        dispatch(d);
      end
    endcase
    return kind;
  endfunction

  function bit completion_in(bit [127:0] c);
    if (!completion_dispatched(c)) begin
      top_cpl_dropped++;
      return 0;
    end
    top_completions++;
    dispatch(completion_desc(c));
    return 1;
  endfunction

  // A record taken from evt_tdata
  function void record_in(bit [127:0] r);
    int s = int'(r[123:122]);
    expect_t e;
    top_events++;
    records_checked++;

    if (expected[s].size() == 0 && waiting[s].size() != 0)
      take_eviction(s, r);

    if (expected[s].size() == 0) begin
      error($sformatf("extra record: %s", record_text(r)));
      return;
    end
    e = expected[s].pop_front();
    if ((r & e.mask) != (e.value & e.mask))
      error($sformatf("record mismatch after %s\n      expected %s\n      seen     %s%s", e.what,
                      record_text(e.value), record_text(r), field_diff(e, r)));
    run_slice(s);
  endfunction

  // The slice waits on an eviction: the record names the victim, which must be a valid way
  function void take_eviction(int s, bit [127:0] r);
    desc_t d = waiting[s][0];
    int victim = -1;
    expect_t e;
    evictions++;
    if (r[127:124] == EVT_EVICT) begin
      for (int w = 0; w < 4; w++)
        if (slices[s].table_[d.bucket][w].valid && slices[s].addr_of(d.bucket, w) == r[79:48] &&
            slices[s].qp_of(d.bucket, w) == r[103:80])
          victim = w;
      if (victim < 0) begin
        error($sformatf("EVICT names no flow of bucket %0d in slice %0d: %s", d.bucket, s, record_text(r)));
        victim = int'(r[121:120]);
      end
    end else begin
      error($sformatf("expected EVICT for %s, seen %s", desc_text(d), record_text(r)));
      victim = int'(r[121:120]);
    end
    if (slices[s].process(d, victim, e))
      expected[s].push_front(e);
    void'(waiting[s].pop_front());
  endfunction

  function string field_diff(expect_t e, bit [127:0] r);
    string text = "";
    bit [127:0] x = (r ^ e.value) & e.mask;
    if (x[127:124] != 0) text = {text, " code"};
    if (x[123:122] != 0) text = {text, " slice"};
    if (x[121:120] != 0) text = {text, " way"};
    if (x[119:112] != 0) text = {text, " bucket"};
    if (x[111:108] != 0) text = {text, " flags"};
    if (x[107:104] != 0) text = {text, " dbe"};
    if (x[103:80] != 0)  text = {text, " qp"};
    if (x[79:0] != 0)    text = {text, " body"};
    return {"\n      fields differ:", text};
  endfunction

  function bit idle();
    for (int s = 0; s < 4; s++)
      if (waiting[s].size() != 0 || expected[s].size() != 0)
        return 0;
    return 1;
  endfunction

  function int outstanding();
    int count = 0;
    for (int s = 0; s < 4; s++)
      count += waiting[s].size() + expected[s].size();
    return count;
  endfunction

  // At the end: nothing may still be expected
  function void check_drained();
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < expected[s].size(); i++)
        error($sformatf("missing record after %s: %s", expected[s][i].what, record_text(expected[s][i].value)));
      for (int i = 0; i < waiting[s].size(); i++)
        error($sformatf("missing record for %s, which had to evict", desc_text(waiting[s][i])));
    end
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < slices[s].hazards.size(); i++)
        error({"testbench hazard: ", slices[s].hazards[i]});
  endfunction

  // Registers: node 0 is the top, nodes 1 to 4 the slices
  function bit [31:0] read_reg(int node, bit [7:0] addr, output bit [1:0] status);
    status = RING_DONE;
    if (node != 0)
      return slices[node - 1].read_reg(addr, status);
    case (addr)
      8'h00: return {29'b0, mtu_code};
      8'h01: return top_packets;
      8'h02: return top_non_roce;
      8'h03: return top_malformed;
      8'h04: return top_icrc_fail;
      8'h05: return top_completions;
      8'h06: return top_cpl_dropped;
      8'h07: return top_events;
      default: begin
        status = RING_NO_REG;
        return 0;
      end
    endcase
  endfunction

  function void write_reg(int node, bit [7:0] addr, bit [31:0] value);
    if (node != 0)
      slices[node - 1].write_reg(addr, value);
    else if (addr == 8'h00)
      mtu_code = value[2:0];
  endfunction
endclass
