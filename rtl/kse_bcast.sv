// Weight sets and the broadcast of weights and lane controls.
// Each set lives in its own 512 x 32 macro with eight shifts beside it; the
// solver writes the set that no job uses while synthesis reads the other.
// A weight is read as its item leaves stage 2 and lands in a free-running
// capture register two cycles later, so a small skid buffer keeps the weights
// of the items in stages 3 and 4 while the engine stalls. The weight of
// stage 5 goes to every lane from one register; the lane controls leave a
// stage early for each lane to keep.

module kse_bcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,

  // stage 1 item
  input  logic        item_read,
  input  logic        item_set,
  input  logic [8:0]  item_address,
  input  logic [2:0]  item_target,
  input  logic        item_use_held,
  input  logic        item_held_select,
  input  logic        item_held_load0,
  input  logic        item_held_load1,
  input  logic        item_acc_enable,
  input  logic        item_acc_swap,
  input  logic        item_acc_replace,
  input  logic        item_round,
  input  logic        item_round_select,

  // solver writes
  input  logic        w_wr_valid,
  input  logic        w_wr_set,
  input  logic [8:0]  w_wr_addr,
  input  logic [31:0] w_wr_data,
  input  logic        k_wr_valid,
  input  logic        k_wr_set,
  input  logic [2:0]  k_wr_target,
  input  logic [5:0]  k_wr_shift,

  // lane bus
  output logic [31:0] weight,
  output logic        use_held,
  output logic        held_select,
  output logic        held_load0,
  output logic        held_load1,
  output logic        acc_enable,
  output logic        acc_replace,
  output logic        acc_swap,
  output logic        round_enable,
  output logic        round_select,
  output logic [5:0]  round_shift
);

  // Lane controls, one bit each, carried from stage 2 to the stage that uses them
  localparam int USE_HELD = 0;
  localparam int HELD_SELECT = 1;
  localparam int HELD_LOAD0 = 2;
  localparam int HELD_LOAD1 = 3;
  localparam int ACC_ENABLE = 4;
  localparam int ACC_REPLACE = 5;
  localparam int ACC_SWAP = 6;
  localparam int ROUND = 7;
  localparam int ROUND_SELECT = 8;
  localparam int CONTROLS = 9;

  logic [CONTROLS-1:0] item_controls;

  assign item_controls[USE_HELD] = item_use_held;
  assign item_controls[HELD_SELECT] = item_held_select;
  assign item_controls[HELD_LOAD0] = item_held_load0;
  assign item_controls[HELD_LOAD1] = item_held_load1;
  assign item_controls[ACC_ENABLE] = item_acc_enable;
  assign item_controls[ACC_REPLACE] = item_acc_replace;
  assign item_controls[ACC_SWAP] = item_acc_swap;
  assign item_controls[ROUND] = item_round;
  assign item_controls[ROUND_SELECT] = item_round_select;

  // Stage 2: read request
  logic                read_2;
  logic                set_2;
  logic [8:0]          address_2;
  logic [2:0]          target_2;
  logic [CONTROLS-1:0] controls_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_2 <= 1'b0;
      controls_2 <= '0;
    end else if (!stall) begin
      read_2 <= item_read;
      controls_2 <= item_controls;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      set_2 <= item_set;
      address_2 <= item_address;
      target_2 <= item_target;
    end
  end

  // Weight macros
  logic        read_set [2];
  logic        write_set [2];
  logic [31:0] rdata [2];

  for (genvar set = 0; set < 2; set++) begin : g_select
    assign read_set[set] = read_2 && (set_2 == 1'(set));
    assign write_set[set] = w_wr_valid && (w_wr_set == 1'(set));
  end

  kse_sram_512x32 w_mem0 (
    .clk   (clk),
    .cs    (read_set[0] || write_set[0]),
    .we    (write_set[0]),
    .addr  (write_set[0] ? w_wr_addr : address_2),
    .wdata (w_wr_data),
    .rdata (rdata[0])
  );

  kse_sram_512x32 w_mem1 (
    .clk   (clk),
    .cs    (read_set[1] || write_set[1]),
    .we    (write_set[1]),
    .addr  (write_set[1] ? w_wr_addr : address_2),
    .wdata (w_wr_data),
    .rdata (rdata[1])
  );

  // A stalled item is read again every cycle. Only the read in the cycle that
  // it leaves stage 2 is kept, so at most the items in stages 3 and 4 wait.
  logic fetched_3;
  logic fetched_4;
  logic fetched_set_3;
  logic fetched_set_4;
  logic [31:0] captured [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_3 <= 1'b0;
      fetched_4 <= 1'b0;
    end else begin
      fetched_3 <= read_2 && !stall;
      fetched_4 <= fetched_3;
    end
  end

  always_ff @(posedge clk) begin
    fetched_set_3 <= set_2;
    fetched_set_4 <= fetched_set_3;
  end

  always_ff @(posedge clk) begin
    captured[0] <= rdata[0];
    captured[1] <= rdata[1];
  end

  // Stages 3 and 4
  logic                read_3;
  logic                read_4;
  logic [CONTROLS-1:0] controls_3;
  logic [CONTROLS-1:0] controls_4;
  logic [3:0]          select_3;
  logic [3:0]          select_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_3 <= 1'b0;
      read_4 <= 1'b0;
      controls_3 <= '0;
      controls_4 <= '0;
    end else if (!stall) begin
      read_3 <= read_2;
      read_4 <= read_3;
      controls_3 <= controls_2;
      controls_4 <= controls_3;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      select_3 <= {set_2, target_2};
      select_4 <= select_3;
    end
  end

  // Skid buffer for the weights of stalled items
  logic [31:0] skid [2];
  logic [1:0]  skid_count;
  logic [31:0] arriving;
  logic [31:0] weight_4;
  logic        consume;

  assign arriving = captured[fetched_set_4];
  assign weight_4 = (skid_count == 2'd0) ? arriving : skid[0];
  assign consume = read_4 && !stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      case ({fetched_4, consume})
        2'b10: skid_count <= skid_count + 2'd1;
        2'b01: skid_count <= skid_count - 2'd1;
        default: skid_count <= skid_count;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (consume && skid_count != 2'd0) begin
      skid[0] <= (skid_count == 2'd1) ? arriving : skid[1];
      skid[1] <= arriving;
    end else if (fetched_4 && !consume) begin
      if (skid_count == 2'd0) begin
        skid[0] <= arriving;
      end else begin
        skid[1] <= arriving;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) consume |-> (fetched_4 || skid_count != 2'd0))
    else $error("weight consumed before it arrived");
  assert property (@(posedge clk) disable iff (!rst_n) !(fetched_4 && !consume && skid_count == 2'd2))
    else $error("weight skid buffer overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !((read_set[0] && write_set[0]) || (read_set[1] && write_set[1])))
    else $error("weight set written while it is read");

  // Shifts of both sets
  logic [5:0] shifts [2][8];

  always_ff @(posedge clk) begin
    if (k_wr_valid) begin
      shifts[k_wr_set][k_wr_target] <= k_wr_shift;
    end
  end

  // Stages 5 to 7: the lane bus
  logic [CONTROLS-1:0] controls_5;
  logic [CONTROLS-1:0] controls_6;
  logic [CONTROLS-1:0] controls_7;
  logic [3:0]          select_5;
  logic [3:0]          select_6;
  logic [5:0]          shift_7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      controls_5 <= '0;
      controls_6 <= '0;
      controls_7 <= '0;
    end else if (!stall) begin
      controls_5 <= controls_4;
      controls_6 <= controls_5;
      controls_7 <= controls_6;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      select_5 <= select_4;
      select_6 <= select_5;
      shift_7 <= shifts[select_6[3]][select_6[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      weight <= weight_4;
    end
  end

  assign use_held = controls_4[USE_HELD];
  assign held_select = controls_4[HELD_SELECT];
  assign held_load0 = controls_5[HELD_LOAD0];
  assign held_load1 = controls_5[HELD_LOAD1];
  assign acc_enable = controls_6[ACC_ENABLE];
  assign acc_replace = controls_6[ACC_REPLACE];
  assign acc_swap = controls_6[ACC_SWAP];
  assign round_enable = controls_7[ROUND];
  assign round_select = controls_7[ROUND_SELECT];
  assign round_shift = shift_7;

endmodule
