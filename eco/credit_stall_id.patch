Release 1.2 over release 1.1, for the requests ECO-1 (revision ID) and ECO-2
(credit-stall flag) of the specification, section Changes after release.

diff -ru a/rtl/hillock_srs.sv b/rtl/hillock_srs.sv
--- a/rtl/hillock_srs.sv
+++ b/rtl/hillock_srs.sv
@@ -385,6 +385,7 @@
     .answer_valid (answer_valid),
     .answer_ok    (answer_ok),
     .underflow    (underflow),
+    .credit_stall ((|in_valid) & !credit_ok),
     .bist_busy    (bist_busy),
     .bist_done    (bist_done),
     .bist_result  (bist_result),
diff -ru a/rtl/srs_csr.sv b/rtl/srs_csr.sv
--- a/rtl/srs_csr.sv
+++ b/rtl/srs_csr.sv
@@ -23,13 +23,14 @@
   input  logic                         answer_valid,
   input  logic                         answer_ok,
   input  logic                         underflow,
+  input  logic                         credit_stall,
   input  logic                         bist_busy,
   input  logic                         bist_done,
   input  logic [BANKS+PORTS-1:0]       bist_result,
   input  logic                         sweep_busy
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5352, 8'd1, 8'(RANKS)};
+  localparam logic [31:0] ID_VALUE = {16'h5352, 8'd2, 8'(RANKS)};
   localparam int SETTLE_CYCLES = 16;
   localparam int SETTLE_W = $clog2(SETTLE_CYCLES);
   localparam int HALF_W = PRESCALE_W / 2;
@@ -79,6 +80,7 @@
   logic                    count_load;
   logic [PRESCALE_W-1:0]   load_value;
   logic                    underflow_flag;
+  logic                    credit_stall_flag;
   logic                    store_prescale;
   logic                    store_long;
   logic                    prescale_clk;
@@ -140,7 +142,7 @@
       read_value[3:0] = {sweep_busy, |bist_result, bist_done, bist_busy};
     end
     if (read & hit_error) begin
-      read_value[0] = underflow_flag;
+      read_value[1:0] = {credit_stall_flag, underflow_flag};
     end
     if (read & hit_result) begin
       read_value[BANKS+PORTS-1:0] = bist_result;
@@ -378,4 +380,12 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      credit_stall_flag <= 1'b0;
+    end else begin
+      credit_stall_flag <= credit_stall | (credit_stall_flag & !(store & hit_error & wdata[1]));
+    end
+  end
+
 endmodule
diff -ruN a/tb/hillock_srs_tb.sv b/tb/hillock_srs_tb.sv
--- a/tb/hillock_srs_tb.sv
+++ b/tb/hillock_srs_tb.sv
@@ -34,7 +34,7 @@
   localparam bit [11:0] REG_LONG_LIMIT = 12'h018;
   localparam bit [11:0] REG_THRESHOLD = 12'h100;
   localparam bit [11:0] REG_AGE_LIMIT = 12'h200;
-  localparam bit [31:0] ID_VALUE = {16'h5352, 8'd1, 8'(RANKS)};
+  localparam bit [31:0] ID_VALUE = {16'h5352, 8'd2, 8'(RANKS)};
   localparam int BIST_BUSY = 0;
   localparam int BIST_DONE = 1;
   localparam int BIST_FAIL = 2;
@@ -283,6 +283,7 @@
   bit enq_on = 1'b0;
   bit list_mode = 1'b0;
   bit list_skip = 1'b0;
+  bit list_force = 1'b0;                   // list entries go out whatever the holds
   int enq_percent = 100;
   int pair_percent = 0;
   int lane1_alone_percent = 0;
@@ -354,6 +355,11 @@
   int hreset_cycles = 0;
   int read_waits = 0;
 
+  // credit stalls
+  int fresh_entry = 0;
+  int skid_port = 12;
+  int skid_rank = 0;
+
   // core reset release
   longint release_edges = 0;
   int ing_edges = 0;
@@ -503,8 +509,10 @@
         if (list_mode) begin
           int lane = chance(lane1_alone_percent) ? 1 : 0;
           for (int i = 0; i < enq_list.size() && lane < 2; i++) begin
-            if (port_open(enq_list[i].port, enq_list[i].tag)) begin
+            bit open = port_open(enq_list[i].port, enq_list[i].tag);
+            if (open || list_force) begin
               valid[lane] = 1'b1;
+              broken[lane] = !open;
               desc[lane] = make_desc(id, enq_list[i].port, enq_list[i].hash, enq_list[i].tag);
               ids[lane] = id;
               picked.push_front(i);
@@ -555,7 +563,8 @@
           if (valid[lane]) record_transfer(ids[lane], desc[lane]);
           if (valid[lane] && broken[lane]) begin
             broken_ids.push_back(ids[lane]);
-            break_budget--;
+            model.stall_possible = 1'b1;
+            if (!list_mode) break_budget--;
           end
         end
         next_id = id;
@@ -765,7 +774,8 @@
         if (aborted || error) fail($sformatf("%s was %s", access, aborted ? "aborted" : "answered ERROR"));
         else if (r.write) model_write(r.addr, r.wdata);
         else if (r.check == CHECK_VALUE && rdata !== r.expected) fail($sformatf("%s returned %h, expected %h", access, rdata, r.expected));
-        else if (r.check == CHECK_MODEL && rdata !== model_read(r.addr)) fail($sformatf("%s returned %h, expected %h", access, rdata, model_read(r.addr)));
+        else if (r.check == CHECK_MODEL && (rdata & model_known(r.addr)) !== (model_read(r.addr) & model_known(r.addr)))
+          fail($sformatf("%s returned %h, expected %h under mask %h", access, rdata, model_read(r.addr), model_known(r.addr)));
       end
     endfunction
 
@@ -881,6 +891,15 @@
       else if (addr == REG_LONG_LIMIT) model.long_limit = data[TAG_W-1:0];
       else if (addr >= REG_THRESHOLD && addr < REG_THRESHOLD + 4 * THRESHOLDS) model.threshold[(addr - REG_THRESHOLD) / 4] = data[TAG_W-1:0];
       else if (addr >= REG_AGE_LIMIT && addr < REG_AGE_LIMIT + 4 * RANKS) model.age_limit[(addr - REG_AGE_LIMIT) / 4] = data[AGE_W-1:0];
+      else if (addr == REG_ERROR) begin
+        if (data[0]) model.underflow = 1'b0;
+        // a descriptor sent against the rule may still wait for a credit
+        if (data[1]) begin
+          model.credit_stall = 1'b0;
+          model.stall_possible = 1'b0;
+          foreach (broken_ids[i]) if (model.pool.exists(broken_ids[i])) model.stall_possible = 1'b1;
+        end
+      end
       if (model.age_prescale != 0) begin
         foreach (model.age_limit[r]) if (model.age_limit[r] != 0) model.aging_possible = 1'b1;
       end
@@ -889,6 +908,7 @@
     // what a read returns, as far as the model knows it
     function automatic bit [31:0] model_read(bit [11:0] addr);
       if (addr == REG_ID) return ID_VALUE;
+      if (addr == REG_ERROR) return model.error_value();
       if (addr == REG_AGE_PRESCALE) return model.age_prescale;
       if (addr == REG_LONG_LIMIT) return model.long_limit;
       if (addr >= REG_THRESHOLD && addr < REG_THRESHOLD + 4 * THRESHOLDS) return model.threshold[(addr - REG_THRESHOLD) / 4];
@@ -896,6 +916,10 @@
       return 0;
     endfunction
 
+    function automatic bit [31:0] model_known(bit [11:0] addr);
+      return (addr == REG_ERROR) ? model.error_known() : '1;
+    endfunction
+
     function automatic void reg_write(bit [11:0] addr, bit [31:0] data);
       void'(ahb_post(addr, 1'b1, data, WORD, NONSEQ, 1'b1, 0, 1'b0, CHECK_OKAY));
     endfunction
@@ -992,6 +1016,7 @@
       enq_on = 1'b0;
       list_mode = 1'b0;
       list_skip = 1'b0;
+      list_force = 1'b0;
       enq_percent = 100;
       pair_percent = 0;
       lane1_alone_percent = 0;
@@ -1080,7 +1105,7 @@
       foreach (broken_ids[i]) begin
         if (model.pool.exists(broken_ids[i])) fail($sformatf("descriptor %0d sent against the hold rule was lost", broken_ids[i]));
       end
-      reg_expect(REG_ERROR, 32'h0);
+      reg_check_model(REG_ERROR);
       ahb_sync();
     endtask
 
@@ -2344,9 +2369,362 @@
       finish_checks();
     endtask
 
+    // ENGINEERING CHANGE
+    // A core reset from any state, with the registers and the model back
+    // at their reset values. Tests after the first of a run start with it.
+    task automatic restart();
+      int waited;
+      traffic_defaults();
+      ahb_sync();
+      @(cycle_done);
+      #(0.3 * period_ns);
+      -> core_reset_fall;
+      core_flush();
+      run_cycles(5);
+      #(0.4 * period_ns);
+      release_core();
+      wait_ready(1000, waited);
+      run_cycles(2);
+      reg_expect(REG_ERROR, 0);
+      ahb_sync();
+    endtask
+
+    // ID of release 1.2: revision 2 in bits [15:8].
+    task automatic test_revision();
+      bit [31:0] id;
+      if (ID_VALUE !== 32'h5352_0216) fail($sformatf("ID_VALUE is %h", ID_VALUE));
+      reg_read(REG_ID, id);
+      if (id[31:16] !== 16'h5352 || id[15:8] !== 8'd2 || id[7:0] !== 8'(RANKS))
+        fail($sformatf("ID reads %h: code %h, revision %0d, ranks %0d", id, id[31:16], id[15:8], id[7:0]));
+      reg_expect(REG_ID, 32'h5352_0216);
+      void'(ahb_post(REG_AGE_LIMIT, 1'b1, 32'h21, WORD, NONSEQ, 1'b1, 0, 1'b1, CHECK_OKAY));
+      void'(ahb_post(REG_ID, 1'b0, 0, WORD, NONSEQ, 1'b1, 0, 1'b1, CHECK_VALUE, 32'h5352_0216));
+      expect_error(REG_ID, 1'b1, 32'h5352_0116);
+      reg_expect(REG_ID, 32'h5352_0216);
+      ahb_sync();
+      restart();
+      reg_expect(REG_ID, 32'h5352_0216);
+      ahb_sync();
+      finish_checks();
+    endtask
+
+    task automatic send_forced();
+      list_force = 1'b1;
+      send_list();
+      list_force = 1'b0;
+    endtask
+
+    function automatic bit [25:0] fresh_hash();
+      bit [25:0] hash = {14'(rand32()), 12'(fresh_entry)};
+      fresh_entry++;
+      return hash;
+    endfunction
+
+    // A full rank FIFO and a full input queue: no credit is free.
+    task automatic fill_credits(int port, int rank);
+      for (int n = 0; n < DEPTH; n++) plan(port, fresh_hash(), tag_for_rank(rank, 100));
+      send_list();
+      quiesce();
+      for (int n = 0; n < IQ_DEPTH; n++) plan(port, fresh_hash(), tag_for_rank(rank, 100));
+      send_forced();
+      quiesce();
+      if (model.free_credits(port) != 0) fail($sformatf("port %0d keeps %0d free credits", port, model.free_credits(port)));
+    endtask
+
+    // One descriptor for a port with no free credit, so its pair waits in
+    // the ingress register. With skid set a second pair fills the skid
+    // buffer behind it and ing_ready falls.
+    task automatic stall_begin(int port, int rank, bit skid);
+      plan(port, fresh_hash(), tag_for_rank(rank, 100));
+      plan(skid_port, fresh_hash(), tag_for_rank(skid_rank, 100));
+      if (skid) begin
+        plan(skid_port, fresh_hash(), tag_for_rank(skid_rank, 100));
+        plan(skid_port, fresh_hash(), tag_for_rank(skid_rank, 100));
+      end
+      send_forced();
+      skid_rank++;
+      if (skid_rank == RANKS) begin
+        skid_rank = 0;
+        skid_port++;
+      end
+    endtask
+
+    // One request to the stalled port frees a credit. Returns the cycles
+    // from the request to ing_ready rising.
+    task automatic stall_end(int port, output int rise);
+      longint asked;
+      int guard = 0;
+      request(port);
+      @(cycle_done);
+      asked = cycle;
+      while (ing_ready !== 1'b1 && guard < 200) begin
+        @(cycle_done);
+        guard++;
+      end
+      rise = int'(cycle - asked);
+      wait_responses();
+      run_cycles(8);
+    endtask
+
+    function automatic void expect_error_reg(bit [1:0] value);
+      model.underflow = value[0];
+      model.credit_stall = value[1];
+      reg_expect(REG_ERROR, 32'(value));
+    endfunction
+
+    // A write posted on an edge of hclk, held by wait states of another
+    // slave, so that the core has cycles to act before it is stored.
+    task automatic post_held(bit [11:0] addr, bit [31:0] data, int check, output int ticket, output longint posted);
+      ahb_sync();
+      @(negedge hclk);
+      posted = cycle;
+      ticket = ahb_post(addr, 1'b1, data, WORD, NONSEQ, 1'b1, 6, 1'b0, check);
+    endtask
+
+    // Flags of ERROR, in release 1.2 UNDERFLOW and CREDIT_STALL.
+    task automatic test_credit_stall();
+      int port = 9;
+      int rise;
+      int lag;
+      int store;
+      int drain_start;
+      int waited;
+      int ticket;
+      longint opened;
+      longint target;
+      ahb_result_t result;
+      bit [31:0] data;
+      bit set_in_clear = 1'b0;
+      bit clear_after = 1'b0;
+      int guard = 0;
+      program_thresholds(100);
+      ahb_sync();
+      exact_batches();
+      traffic_defaults();
+      skid_port = 12;
+      skid_rank = 0;
+
+      // no flag at zero free credits while nothing waits for one
+      fill_credits(port, 3);
+      expect_error_reg(2'b00);
+      ahb_sync();
+
+      // the core cycle in which a register write is stored, from the one
+      // that opens its data phase
+      post_held(REG_LONG_LIMIT, 32'h0AB_CDEF, CHECK_OKAY, ticket, opened);
+      while (ing_long_limit !== 28'h0AB_CDEF && cycle - opened < 100) @(cycle_done);
+      store = int'(cycle - opened) - 1;
+      ahb_wait(ticket, result);
+
+      // a stall that lasts sets the flag again after each clear, and a
+      // write of UNDERFLOW alone leaves it
+      stall_begin(port, 3, 1'b1);
+      run_cycles(8);
+      if (ing_ready !== 1'b0) fail("ing_ready is high with a pair waiting for a credit and another behind it");
+      expect_error_reg(2'b10);
+      reg_write(REG_ERROR, 32'h2);
+      ahb_sync();
+      expect_error_reg(2'b10);
+      reg_write(REG_ERROR, 32'h1);
+      ahb_sync();
+      expect_error_reg(2'b10);
+      reg_write(REG_ERROR, 32'hFFFF_FFFF);
+      ahb_sync();
+      expect_error_reg(2'b10);
+      ahb_sync();
+
+      // the last stall cycle is two before ing_ready rises: the pair leaves
+      // in the next cycle and ing_ready is a flop
+      stall_end(port, rise);
+      lag = rise - 2;
+      $display("credit stall: write stored %0d cycles after it was posted, stall over %0d cycles after the request", store, lag);
+      if (lag < 1 || lag > 30) fail($sformatf("ing_ready rose %0d cycles after the request that freed a credit", rise));
+      expect_error_reg(2'b10);
+      ahb_sync();
+
+      // writes elsewhere, and reads after them, leave the flag
+      reg_write(REG_LONG_LIMIT, 32'hFFFF_FFFF);
+      reg_expect(REG_ERROR, 32'h2);
+      reg_expect(REG_ERROR, 32'h2);
+      reg_write(REG_AGE_LIMIT + 4, 32'hFF);
+      reg_write(REG_ERROR, 32'h0);
+      reg_expect(REG_ERROR, 32'h2);
+      reg_write(REG_ERROR, 32'h2);
+      ahb_sync();
+      expect_error_reg(2'b00);
+      ahb_sync();
+
+      // A clear in the last cycle of a stall loses to the set, one in the
+      // cycle after it wins. The request goes out at a range of offsets
+      // around the one that ends the stall in the write's own cycle, and
+      // ing_ready shows where each stall ended.
+      for (int offset = -2; offset <= 2; offset++) begin
+        bit [1:0] expected;
+        longint last;
+        longint stored;
+        stall_begin(port, 3, 1'b1);
+        run_cycles(8);
+        post_held(REG_ERROR, 32'h2, CHECK_OKAY, ticket, opened);
+        stored = opened + store;
+        target = stored - lag + offset;
+        if (target <= cycle + 1) fail($sformatf("request cycle %0d has passed", target));
+        while (cycle < target - 1) @(cycle_done);
+        request(port);
+        @(cycle_done);
+        if (script.size() != 0) fail("the request that frees a credit was not taken");
+        while (ing_ready !== 1'b1 && cycle - target < 100) @(cycle_done);
+        last = cycle - 2;
+        expected = (last >= stored) ? 2'b10 : 2'b00;
+        if (last == stored) set_in_clear = 1'b1;
+        if (last == stored - 1) clear_after = 1'b1;
+        ahb_wait(ticket, result);
+        wait_responses();
+        run_cycles(4);
+        reg_read(REG_ERROR, data);
+        $display("stall over %0d cycles after the clear: ERROR %h", last - stored, data);
+        if (data !== 32'(expected))
+          fail($sformatf("a stall over %0d cycles after the clear left ERROR %h, not %h", last - stored, data, expected));
+        reg_write(REG_ERROR, 32'h2);
+        ahb_sync();
+        expect_error_reg(2'b00);
+        ahb_sync();
+      end
+      if (!set_in_clear || !clear_after) fail("no stall ended in the cycle of the clear or in the one before it");
+
+      // a refused BIST start with no stall: the drain alone sets nothing
+      post_held(REG_CTRL, 1, CHECK_ERROR, ticket, opened);
+      while (ing_ready === 1'b1 && cycle - opened < 200) @(cycle_done);
+      drain_start = int'(cycle - opened);
+      ahb_sync();
+      expect_error_reg(2'b00);
+      ahb_sync();
+
+      // a stall inside the drain of a refused start: the pair arrives in the
+      // last cycle before the readies fall, and the request that frees its
+      // credit goes out in the same cycle
+      post_held(REG_CTRL, 1, CHECK_ERROR, ticket, opened);
+      target = opened + drain_start - 1;
+      while (cycle < target - 1) @(cycle_done);
+      plan(port, fresh_hash(), tag_for_rank(3, 100));
+      list_force = 1'b1;
+      list_mode = 1'b1;
+      enq_on = 1'b1;
+      request(port);
+      @(cycle_done);
+      enq_on = 1'b0;
+      list_mode = 1'b0;
+      list_force = 1'b0;
+      if (enq_list.size() != 0 || script.size() != 0) fail("the pair or the request missed the last cycle before the drain");
+      @(cycle_done);
+      if (ing_ready !== 1'b0) fail($sformatf("the drain did not start %0d cycles after the start was posted", drain_start));
+      ahb_sync();
+      wait_responses();
+      run_cycles(8);
+      $display("credit stall inside the drain: readies fell %0d cycles after the start was posted", drain_start);
+      expect_error_reg(2'b10);
+      reg_write(REG_ERROR, 32'h2);
+      ahb_sync();
+      expect_error_reg(2'b00);
+      ahb_sync();
+
+      // a stall that lasts into a core reset: the reset clears the flag
+      stall_begin(port, 3, 1'b0);
+      run_cycles(8);
+      expect_error_reg(2'b10);
+      ahb_sync();
+      restart();
+
+      // UNDERFLOW next to CREDIT_STALL. A core reset that only the table's
+      // tree and the register tree see sweeps the table and leaves the
+      // calendars of partitions 0 and 2 full, so their descriptors come out
+      // to entries at zero.
+      program_thresholds(100);
+      ahb_sync();
+      exact_batches();
+      fill_credits(port, 3);
+      plan(0, fresh_hash(), tag_for_rank(2, 100));
+      plan(1, fresh_hash(), tag_for_rank(2, 100));
+      send_list();
+      quiesce();
+      shift_clocks(4'b0010);
+      -> core_reset_fall;
+      run_cycles(3);
+      shift_clocks(4'b1000);
+      run_cycles(2);
+      -> core_reset_rise;
+      run_cycles(8);
+      core_clocks();
+      model.reset_registers();
+      model.clear_table();
+      model.underflow = 1'b0;
+      model.credit_stall = 1'b0;
+      // the holds of port 9 stay up, so wait_ready does not judge this sweep
+      while ((ing_ready !== 1'b1 || deq_ready !== 1'b1) && guard < 1000) begin
+        @(cycle_done);
+        guard++;
+      end
+      if (guard >= 1000) fail("readies still low after the partial reset");
+      run_cycles(2);
+      expect_error_reg(2'b00);
+      ahb_sync();
+
+      stall_begin(port, 0, 1'b0);
+      run_cycles(8);
+      expect_error_reg(2'b10);
+      reg_write(REG_ERROR, 32'h1);
+      ahb_sync();
+      expect_error_reg(2'b10);
+      request(0);
+      wait_responses();
+      run_cycles(20);
+      expect_error_reg(2'b11);
+      ahb_sync();
+      // the stall ends, and the response of port 9 finds its entry at zero
+      request(port);
+      wait_responses();
+      run_cycles(20);
+      expect_error_reg(2'b11);
+      reg_write(REG_ERROR, 32'h1);
+      ahb_sync();
+      expect_error_reg(2'b10);
+      ahb_sync();
+      request(1);
+      wait_responses();
+      run_cycles(20);
+      expect_error_reg(2'b11);
+      reg_write(REG_ERROR, 32'h2);
+      ahb_sync();
+      expect_error_reg(2'b01);
+      reg_write(REG_ERROR, 32'h1);
+      ahb_sync();
+      expect_error_reg(2'b00);
+      ahb_sync();
+
+      // the calendars left by the partial reset go with a full one
+      restart();
+      finish_checks();
+    endtask
+
     task automatic run();
+      string names [$];
+      int from = 0;
       startup();
-      case (test_name)
+      // a run may name several tests, which follow each other after a core reset
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          names.push_back(test_name.substr(from, i - 1));
+          from = i + 1;
+        end
+      end
+      foreach (names[n]) begin
+        if (n != 0) restart();
+        run_one(names[n]);
+      end
+      finish_run();
+    endtask
+
+    task automatic run_one(string name);
+      case (name)
         "workload": test_workload();
         "order": test_order();
         "incast": test_incast();
@@ -2359,9 +2737,10 @@
         "decrement": test_decrement();
         "long": test_long();
         "stress": test_stress();
-        default: fail($sformatf("no test %s", test_name));
+        "revision": test_revision();
+        "credit_stall": test_credit_stall();
+        default: fail($sformatf("no test %s", name));
       endcase
-      finish_run();
     endtask
 
   endclass
diff -ruN a/model/srs_ref_model.sv b/model/srs_ref_model.sv
--- a/model/srs_ref_model.sv
+++ b/model/srs_ref_model.sv
@@ -29,6 +29,11 @@
     int entry_rank [ENTRIES];
     bit underflow;
 
+    // ERROR.CREDIT_STALL: known set, or left open once a descriptor went
+    // against the hold rule, since only such a descriptor can stall
+    bit credit_stall;
+    bit stall_possible;
+
     // DESCRIPTORS IN THE BLOCK
     descriptor_t pool [int unsigned];
     int unsigned flow_queue [int][$];
@@ -78,6 +83,8 @@
       end
       foreach (held[p]) held[p] = 0;
       underflow = 1'b0;
+      credit_stall = 1'b0;
+      stall_possible = 1'b0;
       exact = 1'b1;
     endfunction
 
@@ -103,6 +110,15 @@
       else entry_count[index]--;
     endfunction
 
+    function bit [31:0] error_value();
+      return {30'b0, credit_stall, underflow};
+    endfunction
+
+    // the bits of ERROR that the model can tell
+    function bit [31:0] error_known();
+      return (stall_possible && !credit_stall) ? ~32'h2 : '1;
+    endfunction
+
     function bit is_long(bit [TAG_W-1:0] tag);
       return tag >= long_limit;
     endfunction
--- a/design.json
+++ b/design.json
@@ -86,9 +86,9 @@
       "+test=bist",
       "+test=dequeue",
       "+test=rank",
-      "+test=regs",
+      "+test=regs,revision",
       "+test=decrement",
-      "+test=long",
+      "+test=long,credit_stall",
       "+test=stress"
     ]
   },
