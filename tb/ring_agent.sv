// Configuration ring driver and monitor on ring_clk
module ring_agent (
  input  logic        ring_clk,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  import ndola_bench_pkg::*;

  // word roles
  localparam int IDLE = 0;
  localparam int HEADER_OWN = 1;
  localparam int HEADER_OTHER = 2;
  localparam int DATA_WRITE = 3;
  localparam int DATA_READ = 4;
  localparam int DATA_OTHER = 5;
  localparam int HEADER_SHORT = 6;

  int drive_role = IDLE;
  int drive_id = 0;
  int drive_index = 0;

  int captured_role = IDLE;
  int captured_id = 0;
  int captured_index = 0;
  logic captured_valid = 0;
  logic [15:0] captured_word = '0;

  int next_id = 1;
  int done_id = 0;
  int response_op = 0;
  logic [63:0] response_data = '0;
  int last_response_op = 0;
  logic [63:0] last_response_data = '0;
  int unsigned packets = 0;
  int unsigned ok_count = 0;
  int unsigned error_count = 0;

  // Set by the test around a ring reset, when the words of a packet may be swallowed.
  bit lenient = 0;

  // The next packet's first word goes out in the current cycle instead of the next one.
  bit start_now = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
  end

  always @(posedge ring_clk) begin
    ring_edge++;
    captured_valid <= ring_in_valid;
    captured_word <= ring_in_data;
    captured_role <= ring_in_valid ? drive_role : IDLE;
    captured_id <= drive_id;
    captured_index <= drive_index;
  end

  // Every word leaves one ring_clk cycle after it was presented, and a packet for this node comes
  // back with the response in its op field.
  always @(negedge ring_clk) begin
    bit judged;
    judged = ring_running && ring_edge >= ring_rise_edge + 3 && !lenient;
    if (ring_edge >= 4 && ring_running && $isunknown({ring_out_valid, ring_out_data}))
      fail($sformatf("ring_out is unknown: valid %b data %h", ring_out_valid, ring_out_data));
    if (!ring_running && ring_edge >= ring_fall_edge + 3 && ring_out_valid === 1'b1)
      fail("ring_out_valid is high while the ring node is in reset");
    if (judged) begin
      if (ring_out_valid !== captured_valid) begin
        fail($sformatf("ring_out_valid %b, the word presented a cycle earlier had valid %b", ring_out_valid, captured_valid));
      end else if (captured_valid) begin
        case (captured_role)
          HEADER_SHORT: begin
            if (ring_out_data[15:12] !== captured_word[15:12] || ring_out_data[9:0] !== captured_word[9:0])
              fail($sformatf("short packet header came back as %h, sent %h", ring_out_data, captured_word));
          end
          HEADER_OWN: begin
            if (ring_out_data[15:12] !== captured_word[15:12] || ring_out_data[9:0] !== captured_word[9:0])
              fail($sformatf("ring header came back as %h, sent %h", ring_out_data, captured_word));
            if (ring_out_data[11:10] != 2'd2 && ring_out_data[11:10] != 2'd3)
              fail($sformatf("ring header came back with op %0d, not a response", ring_out_data[11:10]));
            response_op = int'(ring_out_data[11:10]);
            response_data = '0;
          end
          DATA_READ: begin
            response_data[16 * (captured_index - 1) +: 16] = ring_out_data;
          end
          default: begin
            if (ring_out_data !== captured_word)
              fail($sformatf("ring word %0d came back as %h, sent %h", captured_index, ring_out_data, captured_word));
          end
        endcase
        if (captured_role == HEADER_OWN || captured_role == DATA_WRITE || captured_role == DATA_READ) begin
          if (captured_index == 4) begin
            last_response_op = response_op;
            last_response_data = response_data;
            done_id = captured_id;
          end
        end
      end
    end
  end

  // One packet of `length` words (five for a whole packet), then idle cycles. The packet and its
  // response are judged by the monitor; the caller gets the response of a whole packet to this node.
  task automatic send(input int node, input int op, input int address, input logic [63:0] data,
                      input int length, input int gap, output int op_out, output logic [63:0] data_out);
    int id = next_id;
    logic [15:0] words[5];
    next_id++;
    packets++;
    words[0] = {node[3:0], op[1:0], address[9:0]};
    words[1] = data[15:0];
    words[2] = data[31:16];
    words[3] = data[47:32];
    words[4] = data[63:48];
    for (int i = 0; i < length; i++) begin
      if (i > 0 || !start_now) @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data = words[i];
      drive_id = id;
      drive_index = i;
      if (node == RING_NODE && length < 5) drive_role = i == 0 ? HEADER_SHORT : DATA_OTHER;
      else if (node == RING_NODE) drive_role = i == 0 ? HEADER_OWN : (op == 1 ? DATA_READ : DATA_WRITE);
      else drive_role = i == 0 ? HEADER_OTHER : DATA_OTHER;
    end
    start_now = 0;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 16'(next_id * 16'h9E37);
    drive_role = IDLE;
    for (int i = 1; i < gap; i++) @(negedge ring_clk);
    op_out = -1;
    data_out = '0;
    if (node == RING_NODE && length == 5 && !lenient) begin
      int waited = 0;
      while (done_id < id && waited < 8) begin
        @(negedge ring_clk);
        waited++;
      end
      if (done_id < id) begin
        fail($sformatf("ring packet %0d to address %h got no response", id, address));
      end else begin
        op_out = last_response_op;
        data_out = last_response_data;
        if (op_out == 2) ok_count++;
        else error_count++;
      end
    end
  endtask

endmodule
