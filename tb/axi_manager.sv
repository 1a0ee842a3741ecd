module axi_manager (
  input  logic         clk,
  output logic [3:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [3:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  import vpu_ref_pkg::*;
  import vpu_tb_pkg::*;

  tb_random rng;

  // bursts waiting for their address transfer, their data, and their response
  axi_burst aw_queue [$];
  axi_burst w_queue [$];
  axi_burst b_queue [$];
  axi_burst ar_queue [$];
  axi_burst r_queue [$];

  // judging starts after reset
  bit armed = 0;

  int aw_gap_pct = 0;
  int w_gap_pct = 0;
  int ar_gap_pct = 0;
  int b_ready_pct = 100;
  int r_ready_pct = 100;
  bit hold = 0;
  bit update_model = 1;
  bit data_before_address = 0;

  bit trace = $test$plusargs("trace_axi");
  longint cycle = 0;
  int errors = 0;
  int slverr_seen = 0;
  int writes_done = 0;
  int reads_done = 0;
  int beats_written = 0;
  int beats_read = 0;

  // what the port answered, for tests that judge it themselves
  logic [127:0] read_data [$];
  logic [1:0] read_resp [$];

  logic last_bvalid = 0;
  logic last_bready = 0;
  logic [5:0] last_b = 0;
  logic last_rvalid = 0;
  logic last_rready = 0;
  logic [134:0] last_r = 0;

  initial begin
    rng = new(3);
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    axi_awid = 0;
    axi_awaddr = 0;
    axi_awlen = 0;
    axi_awsize = 0;
    axi_awburst = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_wlast = 0;
    axi_arid = 0;
    axi_araddr = 0;
    axi_arlen = 0;
    axi_arsize = 0;
    axi_arburst = 0;
  end

  function automatic void seed(longint value);
    rng = new(value * 13 + 7);
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("axi: %s", message);
  endfunction

  function automatic void queue_write(axi_burst burst);
    aw_queue.push_back(burst);
    w_queue.push_back(burst);
  endfunction

  function automatic void queue_read(axi_burst burst);
    ar_queue.push_back(burst);
  endfunction

  function automatic bit quiet();
    return aw_queue.size() == 0 && w_queue.size() == 0 && b_queue.size() == 0 &&
           ar_queue.size() == 0 && r_queue.size() == 0 && !axi_awvalid && !axi_wvalid && !axi_arvalid;
  endfunction

  function automatic int outstanding_writes();
    int count;
    count = b_queue.size();
    foreach (w_queue[i]) if (!w_queue[i].address_sent || w_queue[i].beats_sent < w_queue[i].beats()) count++;
    return count;
  endfunction

  // NoC side reset with the core domain: bursts in flight are dropped
  function automatic void abandon();
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    ar_queue.delete();
    r_queue.delete();
  endfunction

  // does a queued or unfinished burst of the given direction touch [first, last]
  function automatic bit busy_range(bit write, int first, int last);
    int low;
    int high;
    if (write) begin
      foreach (w_queue[i]) begin
        w_queue[i].footprint(low, high);
        if (low <= last && high >= first) return 1;
      end
      foreach (b_queue[i]) begin
        b_queue[i].footprint(low, high);
        if (low <= last && high >= first) return 1;
      end
    end else begin
      foreach (ar_queue[i]) begin
        ar_queue[i].footprint(low, high);
        if (low <= last && high >= first) return 1;
      end
      foreach (r_queue[i]) begin
        r_queue[i].footprint(low, high);
        if (low <= last && high >= first) return 1;
      end
    end
    return 0;
  endfunction

  // a write burst is performed in beat order, and the model takes it at its response
  function automatic void apply_write(axi_burst burst);
    logic [31:0] address;
    for (int n = 0; n < burst.beats(); n++) begin
      if (burst.beat_performed(n)) begin
        address = burst.beat_address(n) & ~32'hf;
        for (int lane = 0; lane < 16; lane++) begin
          if (burst.strb[n][lane] && burst.lanes(n)[lane])
            l1[15'(address + 32'(lane))] = burst.data[n][8 * lane +: 8];
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    bit aw_offer;
    bit w_offer;
    bit ar_offer;
    cycle++;
    if (!armed) begin
      last_bvalid = 0;
      last_rvalid = 0;
      axi_awvalid <= 0;
      axi_wvalid <= 0;
      axi_arvalid <= 0;
      axi_bready <= 0;
      axi_rready <= 0;
    end else begin
      aw_offer = axi_awvalid;
      w_offer = axi_wvalid;
      ar_offer = axi_arvalid;

      // response channel rules
      if (!hold && last_bvalid && !last_bready && (!axi_bvalid || {axi_bid, axi_bresp} != last_b))
        fail("B changed or dropped while waiting for bready");
      if (!hold && last_rvalid && !last_rready &&
          (!axi_rvalid || {axi_rid, axi_rdata, axi_rresp, axi_rlast} != last_r))
        fail("R changed or dropped while waiting for rready");
      last_bvalid = axi_bvalid;
      last_bready = axi_bready;
      last_b = {axi_bid, axi_bresp};
      last_rvalid = axi_rvalid;
      last_rready = axi_rready;
      last_r = {axi_rid, axi_rdata, axi_rresp, axi_rlast};

      if (!hold) begin
        // write response: one per burst, in address order, after its last beat
        if (trace && axi_bvalid && axi_bready) $display("axi cycle %0d: B id %0d resp %0d", cycle, axi_bid, axi_bresp);
        if (trace && axi_rvalid && axi_rready)
          $display("axi cycle %0d: R id %0d data %032h resp %0d last %0d", cycle, axi_rid, axi_rdata, axi_rresp, axi_rlast);
        if (trace && axi_awvalid && axi_awready)
          $display("axi cycle %0d: AW id %0d addr %08h len %0d size %0d burst %0d", cycle, axi_awid, axi_awaddr, axi_awlen,
                   axi_awsize, axi_awburst);
        if (trace && axi_arvalid && axi_arready)
          $display("axi cycle %0d: AR id %0d addr %08h len %0d size %0d burst %0d", cycle, axi_arid, axi_araddr, axi_arlen,
                   axi_arsize, axi_arburst);
        if (trace && axi_wvalid && axi_wready)
          $display("axi cycle %0d: W data %032h strb %04h last %0d", cycle, axi_wdata, axi_wstrb, axi_wlast);
        if (axi_bvalid && axi_bready) begin
          if (b_queue.size() == 0) begin
            fail($sformatf("B id %0d resp %0d with no finished write burst (lost or repeated)", axi_bid, axi_bresp));
          end else begin
            axi_burst burst;
            burst = b_queue.pop_front();
            if (axi_bid !== burst.id || axi_bresp !== burst.write_response())
              fail($sformatf("write %08h len %0d size %0d burst %0d: B id %0d resp %0d, expected id %0d resp %0d",
                             burst.addr, burst.len, burst.size, burst.burst, axi_bid, axi_bresp, burst.id,
                             burst.write_response()));
            if (axi_bresp == 2'b10) slverr_seen++;
            if (observer != null) begin
              int bytes [$];
              burst.written_bytes(bytes);
              observer.axi_response(bytes, burst.first_beat_time);
            end
            if (update_model) apply_write(burst);
            burst.done_cycle = cycle;
            writes_done++;
          end
        end

        // read data, in address order, compared lane by lane with the model
        if (axi_rvalid && axi_rready) begin
          beats_read++;
          read_data.push_back(axi_rdata);
          read_resp.push_back(axi_rresp);
          if (r_queue.size() == 0) begin
            fail($sformatf("R beat id %0d with no read burst outstanding (lost or repeated)", axi_rid));
          end else begin
            axi_burst burst;
            int n;
            logic [31:0] address;
            logic [15:0] lanes;
            logic [1:0] resp;
            burst = r_queue[0];
            n = burst.beats_seen;
            address = burst.beat_address(n) & ~32'hf;
            lanes = burst.lanes(n);
            resp = burst.beat_performed(n) ? 2'b00 : 2'b10;
            if (axi_rid !== burst.id || axi_rresp !== resp || axi_rlast !== (n == burst.beats() - 1))
              fail($sformatf("read %08h beat %0d: id %0d resp %0d last %0d, expected id %0d resp %0d last %0d",
                             burst.addr, n, axi_rid, axi_rresp, axi_rlast, burst.id, resp,
                             n == burst.beats() - 1));
            if (axi_rresp == 2'b10) slverr_seen++;
            if (update_model) begin
              for (int lane = 0; lane < 16; lane++) begin
                if (lanes[lane]) begin
                  logic [7:0] expect_byte;
                  expect_byte = resp == 2'b00 ? l1[15'(address + 32'(lane))] : 8'h00;
                  if (axi_rdata[8 * lane +: 8] !== expect_byte)
                    fail($sformatf("read %08h beat %0d address %08h: byte %0d is %02h, expected %02h",
                                   burst.addr, n, address + 32'(lane), lane, axi_rdata[8 * lane +: 8],
                                   expect_byte));
                end
              end
            end
            burst.beats_seen++;
            if (burst.beats_seen == burst.beats()) begin
              void'(r_queue.pop_front());
              burst.done_cycle = cycle;
              reads_done++;
            end
          end
        end

        // write address
        if (axi_awvalid && axi_awready) begin
          axi_burst burst;
          burst = aw_queue.pop_front();
          burst.address_sent = 1;
          if (burst.beats_sent == burst.beats()) b_queue.push_back(burst);
          aw_offer = 0;
        end

        // write data
        if (axi_wvalid && axi_wready) begin
          axi_burst burst;
          burst = w_queue[0];
          if (burst.beats_sent == 0) burst.first_beat_time = $time;
          burst.beats_sent++;
          beats_written++;
          if (burst.beats_sent == burst.beats()) begin
            void'(w_queue.pop_front());
            if (burst.address_sent) b_queue.push_back(burst);
          end
          w_offer = 0;
        end

        // read address
        if (axi_arvalid && axi_arready) begin
          r_queue.push_back(ar_queue.pop_front());
          ar_offer = 0;
        end

        // next offers, with random gaps
        if (!aw_offer && aw_queue.size() > 0 && !rng.percent(aw_gap_pct)) begin
          axi_awid <= aw_queue[0].id;
          axi_awaddr <= aw_queue[0].addr;
          axi_awlen <= aw_queue[0].len;
          axi_awsize <= aw_queue[0].size;
          axi_awburst <= aw_queue[0].burst;
          aw_offer = 1;
        end
        if (!w_offer && w_queue.size() > 0 && !rng.percent(w_gap_pct) &&
            (data_before_address || w_queue[0].address_sent || aw_offer)) begin
          axi_wdata <= w_queue[0].data[w_queue[0].beats_sent];
          axi_wstrb <= w_queue[0].strb[w_queue[0].beats_sent];
          axi_wlast <= (w_queue[0].beats_sent == w_queue[0].beats() - 1);
          w_offer = 1;
        end
        if (!ar_offer && ar_queue.size() > 0 && !rng.percent(ar_gap_pct)) begin
          axi_arid <= ar_queue[0].id;
          axi_araddr <= ar_queue[0].addr;
          axi_arlen <= ar_queue[0].len;
          axi_arsize <= ar_queue[0].size;
          axi_arburst <= ar_queue[0].burst;
          ar_offer = 1;
        end
      end else begin
        aw_offer = 0;
        w_offer = 0;
        ar_offer = 0;
      end

      axi_awvalid <= aw_offer;
      axi_wvalid <= w_offer;
      axi_arvalid <= ar_offer;
      axi_bready <= !hold && rng.percent(b_ready_pct);
      axi_rready <= !hold && rng.percent(r_ready_pct);
    end
  end

endmodule
