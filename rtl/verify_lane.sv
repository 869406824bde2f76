// ============================================================================
// verify_lane.sv : key store, compare and insert for one bank
// ============================================================================

module verify_lane
  import ddf_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,

  // request from the bank
  input  logic                  vreq_valid,
  input  logic [SET_BITS-1:0]   vreq_set,
  input  logic [KEY_BITS-1:0]   vreq_key,
  input  logic [WAYS-1:0]       vreq_mask,
  input  logic [WAY_BITS-1:0]   vreq_victim,
  input  logic                  vreq_insert,

  // response to the bank
  output logic                  vrsp_valid,
  output logic                  vrsp_match,
  output logic [WAY_BITS-1:0]   vrsp_way,
  output logic [KEY_BITS-1:0]   vrsp_victim_key
);

  localparam int BYTES = KEY_BITS / 8;

  // ==========================================================================
  // Local reset
  // ==========================================================================
  // Each lane registers the reset for itself, so the port drives one flop per
  // lane and the lane's reset net gets a full cycle. Test mode bypasses the
  // register so that the tester controls the reset directly. The keep
  // attribute stops synthesis from merging the four equal lane copies.
  logic                  reset_register_n;
  logic                  reset_n;

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_register_n <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : reset_register_n;

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic                  input_valid;
  logic [SET_BITS-1:0]   input_set;
  logic [KEY_BITS-1:0]   input_key;
  logic [WAYS-1:0]       input_mask;
  logic [WAY_BITS-1:0]   input_victim;
  logic                  input_insert;
  logic                  input_clk;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= vreq_valid;
    end
  end

  clock_gate u_input_gate (
    .clk       (core_clk),
    .enable    (vreq_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_set    <= vreq_set;
    input_key    <= vreq_key;
    input_mask   <= vreq_mask;
    input_victim <= vreq_victim;
    input_insert <= vreq_insert;
  end

  // ==========================================================================
  // Read stage
  // ==========================================================================
  logic                  read_valid;
  logic [SET_BITS-1:0]   read_set;
  logic [KEY_BITS-1:0]   read_key;
  logic [WAYS-1:0]       read_mask;
  logic [WAY_BITS-1:0]   read_victim;
  logic                  read_insert;
  logic                  read_clk;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= input_valid;
    end
  end

  clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_set    <= input_set;
    read_key    <= input_key;
    read_mask   <= input_mask;
    read_victim <= input_victim;
    read_insert <= input_insert;
  end

  // ==========================================================================
  // Compare stage registers
  // ==========================================================================
  logic                  compare_valid;
  logic [SET_BITS-1:0]   compare_set;
  logic [KEY_BITS-1:0]   compare_key;
  logic [WAYS-1:0]       compare_mask;
  logic [WAY_BITS-1:0]   compare_victim;
  logic                  compare_insert;
  logic [KEY_BITS-1:0]   stored_key [WAYS];
  logic [KEY_BITS-1:0]   way_read_data [WAYS];
  logic                  compare_clk;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  clock_gate u_compare_gate (
    .clk       (core_clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_set    <= read_set;
    compare_key    <= read_key;
    compare_mask   <= read_mask;
    compare_victim <= read_victim;
    compare_insert <= read_insert;
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_read_data
    always_ff @(posedge compare_clk) begin
      stored_key[way] <= way_read_data[way];
    end
  end

  // ==========================================================================
  // Masked key compare
  // ==========================================================================
  logic [WAYS-1:0]       way_equal;
  logic [WAYS-1:0]       way_hit;
  logic                  any_hit;
  logic [WAY_BITS-1:0]   hit_way;
  logic [KEY_BITS-1:0]   victim_key;

  // Each way compares byte by byte and then ANDs the eight byte results, a
  // balanced tree of four gate levels after the XOR.
  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    logic [BYTES-1:0] byte_equal;

    for (genvar index = 0; index < BYTES; index++) begin : g_byte
      assign byte_equal[index] = (stored_key[way][8*index +: 8] == compare_key[8*index +: 8]);
    end

    assign way_equal[way] = &byte_equal;
  end

  assign way_hit = way_equal & compare_mask;
  assign any_hit = |way_hit;

  // lowest matching way
  always_comb begin
    hit_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_hit[way]) begin
        hit_way = WAY_BITS'(way);
      end
    end
  end

  assign victim_key = stored_key[compare_victim];

  // ==========================================================================
  // Insert write
  // ==========================================================================
  logic                  insert_write;
  logic [WAYS-1:0]       write_enable;

  assign insert_write = compare_valid && compare_insert && !any_hit;

  for (genvar way = 0; way < WAYS; way++) begin : g_write_enable
    assign write_enable[way] = insert_write && (compare_victim == WAY_BITS'(way));
  end

  // ==========================================================================
  // Key macros, one per way
  // ==========================================================================
  // The write of a request lands on the edge that loads its result register,
  // two edges after its read. A request to the same set can only reach the
  // input register after the bank has retired this one, so it reads the new
  // key and never meets the write on one edge. A read and a write of
  // different sets on one edge both proceed on the separate ports.
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    regfile_128x64 u_regfile (
      .clk           (core_clk),
      .read_enable   (input_valid),
      .read_address  (input_set),
      .read_data     (way_read_data[way]),
      .write_enable  (write_enable[way]),
      .write_address (compare_set),
      .write_data    (compare_key)
    );
  end

  // Simulation only. The check is live once a reset of at least 8 cycles
  // has been seen: before that, flops hold whatever the simulator gave them
  // at time zero, and a short pulse of such a value is no reset.
`ifndef SYNTHESIS
  logic       same_address_check_live = 1'b0;
  logic [3:0] same_address_check_reset_cycles = 4'd0;

  always @(posedge core_clk) begin
    if (reset_n) begin
      same_address_check_reset_cycles <= 4'd0;
    end else if (same_address_check_reset_cycles != 4'd15) begin
      same_address_check_reset_cycles <= same_address_check_reset_cycles + 4'd1;
    end
    if (same_address_check_reset_cycles >= 4'd8) begin
      same_address_check_live <= 1'b1;
    end
  end

  same_address_check : assert property (
    @(posedge core_clk) disable iff (!reset_n || !same_address_check_live)
      !(input_valid && insert_write && (input_set == compare_set))
  );
`endif

  // ==========================================================================
  // Result register
  // ==========================================================================
  logic                  result_clk;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      vrsp_valid <= 1'b0;
    end else begin
      vrsp_valid <= compare_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    vrsp_match <= compare_valid && any_hit;
  end

  clock_gate u_result_gate (
    .clk       (core_clk),
    .enable    (compare_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    vrsp_way        <= hit_way;
    vrsp_victim_key <= victim_key;
  end

endmodule
