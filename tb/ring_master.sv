module ring_master (
  input  logic        ring_clk,
  input  logic [5:0]  cluster_id,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  import vpu_tb_pkg::*;

  typedef struct {
    logic [31:0] word;
    bit          forwarded;
  } slot_t;

  typedef struct {
    logic [31:0] word;
    longint      arrival;
  } forward_t;

  // words to send, one per cycle, with a gap as a slot that is not valid
  slot_t send_queue [$];
  bit send_valid [$];
  forward_t forward_queue [$];

  // the access in flight: its header, and the response once it is seen
  bit waiting = 0;
  logic [31:0] request_header;
  logic [31:0] request_data;
  bit request_returned = 0;
  bit resend_returned = 0;
  int requests_returned = 0;
  bit response_done = 0;
  logic [1:0] response_status;
  logic [31:0] response_data;
  bit response_header_seen = 0;
  logic [31:0] response_header;

  // judging starts after reset
  bit armed = 0;

  bit hold = 0;
  int tickets_taken = 0;
  int tickets_served = 0;
  bit trace = $test$plusargs("trace_ring");
  int epoch = 0;
  longint cycle = 0;
  int errors = 0;
  int responses = 0;
  int forwarded_words = 0;
  int backlog = 0;
  longint response_cycle = 0;
  longint forward_cycles [$];
  logic [7:0] next_tag = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
  end

  function automatic void fail(string message);
    errors++;
    $error("ring: %s", message);
  endfunction

  function automatic void send_word(logic [31:0] word, bit expect_forward);
    slot_t slot;
    slot.word = word;
    slot.forwarded = expect_forward;
    send_queue.push_back(slot);
    send_valid.push_back(1);
  endfunction

  function automatic void send_gap(int cycles = 1);
    slot_t slot;
    slot.word = 0;
    slot.forwarded = 0;
    repeat (cycles) begin
      send_queue.push_back(slot);
      send_valid.push_back(0);
    end
  endfunction

  // a packet for another cluster, or any packet that must pass unchanged
  function automatic void send_foreign(logic [31:0] header, logic [31:0] data);
    send_word(header, 1);
    send_word(data, 1);
  endfunction

  function automatic logic [31:0] header(bit response, bit write, logic [5:0] cluster, logic [7:0] tag,
                                         logic [1:0] status, logic [11:0] address);
    return {response, write, cluster, tag, status, 2'b00, address};
  endfunction

  function automatic bit quiet();
    return send_queue.size() == 0 && forward_queue.size() == 0 && !waiting;
  endfunction

  // drop everything in flight, as a ring reset does to the master's view
  function automatic void abandon();
    epoch++;
    send_queue.delete();
    send_valid.delete();
    forward_queue.delete();
    waiting = 0;
    response_header_seen = 0;
    request_returned = 0;
    backlog = 0;
  endfunction

  // one access for this cluster, completed by exactly one response
  task automatic access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [1:0] status,
                        output logic [31:0] rdata, input int timeout = 400);
    logic [31:0] head;
    int waited;
    int started;
    int ticket;

    // callers are served in turn
    ticket = tickets_taken;
    tickets_taken++;
    while (waiting || ticket != tickets_served) @(posedge ring_clk);
    head = header(0, write, cluster_id, {1'b0, next_tag[6:0]}, 2'b00, address);
    next_tag = next_tag + 1;
    started = epoch;
    request_header = head;
    request_data = write ? wdata : 32'h0;
    response_done = 0;
    waiting = 1;
    send_word(head, 0);
    send_word(write ? wdata : 32'h0, 0);
    if (trace) $display("ring cycle %0d: request %08h %08h", cycle, head, write ? wdata : 32'h0);
    waited = 0;
    while (!response_done && waited < timeout && epoch == started) begin
      @(posedge ring_clk);
      waited++;
    end
    tickets_served++;
    if (epoch != started) begin
      status = 2'b11;
      rdata = 32'h0;
    end else if (!response_done) begin
      fail($sformatf("no response to %s of %03h (lost)", write ? "write" : "read", address));
      waiting = 0;
      status = 2'b11;
      rdata = 32'hx;
    end else begin
      status = response_status;
      rdata = response_data;
    end
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data, output logic [1:0] status);
    access(0, address, 0, status, data);
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, output logic [1:0] status);
    logic [31:0] ignored;
    access(1, address, data, status, ignored);
  endtask

  always @(posedge ring_clk) begin
    cycle++;
    if (!armed) begin
      ring_in_valid <= 0;
      ring_in_data <= 0;
    end else begin
      if (hold) begin
        ring_in_valid <= 0;
        ring_in_data <= 0;
      end else begin
        // outgoing words: a forwarded word, or a response of two consecutive words
        if (request_returned) begin
          request_returned = 0;
          if (!ring_out_valid || ring_out_data !== request_data) begin
            fail("returned request split: its data word did not follow the header");
          end else begin
            send_word(request_header, 0);
            send_word(request_data, 0);
            requests_returned++;
          end
        end else if (response_header_seen) begin
          response_header_seen = 0;
          if (!ring_out_valid) begin
            fail("response split: no data word after the header");
          end else begin
            response_data = ring_out_data;
            if (response_header[30] && ring_out_data !== 32'h0)
              fail($sformatf("write response carries data %08h", ring_out_data));
            response_done = 1;
            waiting = 0;
          end
        end else if (ring_out_valid) begin
          if (trace) $display("ring cycle %0d: out %08h", cycle, ring_out_data);
          if (forward_queue.size() > 0 && ring_out_data === forward_queue[0].word) begin
            forward_t entry;
            longint delay;
            entry = forward_queue.pop_front();
            delay = cycle - entry.arrival;
            forwarded_words++;
            forward_cycles.push_back(cycle);
            if (delay < 1 || (backlog == 0 && delay != 1) || delay > 1 + backlog)
              fail($sformatf("word %08h forwarded after %0d cycles (backlog %0d)", entry.word, delay, backlog));
            if (delay == 1) backlog = 0;
          end else if (waiting && ring_out_data[31] && ring_out_data[29:24] == cluster_id &&
                       ring_out_data[23:16] == request_header[23:16]) begin
            response_header = ring_out_data;
            response_header_seen = 1;
            response_status = ring_out_data[15:14];
            response_cycle = cycle;
            responses++;
            if (ring_out_data[30] !== request_header[30] || ring_out_data[13:0] !== {2'b00, request_header[11:0]})
              fail($sformatf("response header %08h does not match request %08h", ring_out_data, request_header));
            if (ring_out_data[15:14] == 2'b11)
              fail($sformatf("response header %08h has a reserved status", ring_out_data));
            // words arriving meanwhile are held back behind the response
            backlog = backlog + 2;
          end else if (waiting && resend_returned && ring_out_data === request_header) begin
            // the node was still busy and forwarded the request, so it is sent again
            request_returned = 1;
          end else begin
            fail($sformatf("unexpected ring word %08h (expected %s)", ring_out_data,
                           forward_queue.size() > 0 ? $sformatf("forwarded %08h", forward_queue[0].word) :
                           waiting ? "a response" : "nothing"));
          end
        end else if (forward_queue.size() == 0 || forward_queue[0].arrival >= cycle) begin
          backlog = 0;
        end

        // overdue forwarded words are lost
        if (forward_queue.size() > 0 && cycle - forward_queue[0].arrival > 8 + backlog) begin
          fail($sformatf("forwarded word %08h lost", forward_queue[0].word));
          void'(forward_queue.pop_front());
        end

        // next word in; it is taken by the node at the next edge
        if (send_queue.size() > 0) begin
          slot_t slot;
          bit valid;
          slot = send_queue.pop_front();
          valid = send_valid.pop_front();
          ring_in_valid <= valid;
          ring_in_data <= valid ? slot.word : 32'h0;
          if (valid && slot.forwarded) forward_queue.push_back('{slot.word, cycle + 1});
        end else begin
          ring_in_valid <= 0;
          ring_in_data <= 0;
        end
      end
    end
  end

endmodule
