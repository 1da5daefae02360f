// Source alignment between the line window and the lanes.
// The scheduler hands over windows (one coil of one line at LANES + 2
// consecutive readout points) ahead of their use. Each window takes one of
// three entries, is read from the line window one 8-sample word at a time and
// is written into the entry already aligned, so that position l of the entry
// is the first sample of lane l. Words outside points 0 to 255 and windows of
// the zero line are written with zeros without a read. A load moves the head
// entry into the lanes' sample registers, and each shift after it moves the
// samples down by one lane, fed from the two extra samples kept here.

module kse_align #(
  parameter int LANES = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stall,

  // windows from the scheduler
  input  logic               window_valid,
  output logic               window_ready,
  input  logic [1:0]         window_slot,
  input  logic [2:0]         window_coil,
  input  logic               window_zero,
  input  logic signed [9:0]  window_base,
  input  logic [1:0]         window_extra,

  // line window reads
  output logic               rd_valid,
  output logic [9:0]         rd_addr,
  input  logic               rd_ready,
  input  logic [255:0]       rd_data,

  // stage 5 sample actions
  input  logic               x_load,
  input  logic               x_shift,
  output logic               head_ready,
  output logic               next_ready,

  // lane samples
  output logic [31:0]        x_load_data [LANES],
  output logic [31:0]        x_top
);

  localparam int ENTRIES = 3;
  localparam int POSITIONS = LANES + 2;

  // Entry state
  logic              busy [ENTRIES];
  logic [1:0]        slot [ENTRIES];
  logic [2:0]        coil [ENTRIES];
  logic              zero [ENTRIES];
  logic [2:0]        offset [ENTRIES];
  logic [1:0]        words [ENTRIES];
  logic [1:0]        requested [ENTRIES];
  logic [1:0]        arrived [ENTRIES];
  logic signed [6:0] next_word [ENTRIES];
  logic [31:0]       data [ENTRIES][POSITIONS];

  logic [1:0] alloc_pointer;
  logic [1:0] request_pointer;
  logic [1:0] head_pointer;
  logic [1:0] next_pointer;

  function automatic logic [1:0] following(input logic [1:0] pointer);
    return (pointer == 2'(ENTRIES - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign next_pointer = following(head_pointer);

  // Words of a new window
  logic signed [9:0] last_point;
  logic signed [6:0] first_word;
  logic signed [6:0] last_word;
  logic [1:0]        word_count;

  assign last_point = window_base + 10'(LANES - 1) + 10'(window_extra);
  assign first_word = 7'(window_base >>> 3);
  assign last_word = 7'(last_point >>> 3);
  assign word_count = 2'(last_word - first_word + 7'sd1);

  assign window_ready = !busy[alloc_pointer];

  // Request
  logic       request_pending;
  logic       request_real;
  logic       request_taken;
  logic [1:0] request_entry;
  logic signed [6:0] request_word;

  assign request_entry = request_pointer;
  assign request_word = next_word[request_entry];
  assign request_pending = busy[request_entry] && (requested[request_entry] != words[request_entry]);
  assign request_real = !zero[request_entry] && (request_word >= 7'sd0) && (request_word <= 7'sd31);
  assign request_taken = request_pending && (!request_real || rd_ready);

  assign rd_valid = request_pending && request_real;
  assign rd_addr = {slot[request_entry], coil[request_entry], request_word[4:0]};

  // Returning words, two cycles after the read
  logic       return_valid [2];
  logic       return_real [2];
  logic [1:0] return_entry [2];
  logic [1:0] return_word [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid[0] <= 1'b0;
      return_valid[1] <= 1'b0;
    end else begin
      return_valid[0] <= request_taken;
      return_valid[1] <= return_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    return_real[0] <= request_real;
    return_entry[0] <= request_entry;
    return_word[0] <= requested[request_entry];
    return_real[1] <= return_real[0];
    return_entry[1] <= return_entry[0];
    return_word[1] <= return_word[0];
  end

  // Rotate the word so that sample n goes to every position k with k mod 8 = n
  logic [2:0]  write_offset;
  logic [31:0] rotated [8];

  assign write_offset = offset[return_entry[1]];

  always_comb begin
    for (int sample = 0; sample < 8; sample++) begin
      rotated[sample] = return_real[1] ? rd_data[32 * ((sample + int'(write_offset)) % 8) +: 32] : 32'd0;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    for (genvar position = 0; position < POSITIONS; position++) begin : g_position
      logic [4:0] point;
      logic       write;

      assign point = 5'(position) + 5'(offset[entry]);
      assign write = return_valid[1] && (return_entry[1] == 2'(entry)) && (point[4:3] == return_word[1]);

      always_ff @(posedge clk) begin
        if (write) begin
          data[entry][position] <= rotated[position % 8];
        end
      end
    end
  end

  // Entry bookkeeping
  logic consume;

  assign consume = x_load && !stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= 2'd0;
      request_pointer <= 2'd0;
      head_pointer <= 2'd0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        busy[entry] <= 1'b0;
        requested[entry] <= 2'd0;
        arrived[entry] <= 2'd0;
      end
    end else begin
      if (window_valid && window_ready) begin
        busy[alloc_pointer] <= 1'b1;
        requested[alloc_pointer] <= 2'd0;
        arrived[alloc_pointer] <= 2'd0;
        alloc_pointer <= following(alloc_pointer);
      end

      if (request_taken) begin
        requested[request_entry] <= requested[request_entry] + 2'd1;
        if (requested[request_entry] + 2'd1 == words[request_entry]) begin
          request_pointer <= following(request_pointer);
        end
      end

      if (return_valid[1]) begin
        arrived[return_entry[1]] <= arrived[return_entry[1]] + 2'd1;
      end

      if (consume) begin
        busy[head_pointer] <= 1'b0;
        head_pointer <= next_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid && window_ready) begin
      slot[alloc_pointer] <= window_slot;
      coil[alloc_pointer] <= window_coil;
      zero[alloc_pointer] <= window_zero;
      offset[alloc_pointer] <= window_base[2:0];
      words[alloc_pointer] <= word_count;
      next_word[alloc_pointer] <= first_word;
    end
    if (request_taken) begin
      next_word[request_entry] <= request_word + 7'sd1;
    end
  end

  assign head_ready = busy[head_pointer] && (arrived[head_pointer] == words[head_pointer]);
  assign next_ready = busy[next_pointer] && (arrived[next_pointer] == words[next_pointer]);

  // Lane samples and the two extra samples for the top lane
  logic [31:0] extra [2];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      x_load_data[lane] = data[head_pointer][lane];
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      extra[0] <= data[head_pointer][LANES];
      extra[1] <= data[head_pointer][LANES + 1];
    end else if (x_shift && !stall) begin
      extra[0] <= extra[1];
    end
  end

  assign x_top = extra[0];

  assert property (@(posedge clk) disable iff (!rst_n) consume |-> head_ready)
    else $error("window loaded before it arrived");

endmodule
