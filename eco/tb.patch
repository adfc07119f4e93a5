diff --git a/tb/README.rst b/tb/README.rst
index 92e10ff..6b45c98 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -27,7 +27,8 @@ so a beat taken before the block is ready shows up as a wrong word later. At
 the end of the segment the bench checks ``ERROR`` against the bits that the
 error table of the interface document gives for the candidate words (and
 against ``error_k.hex`` where the case has one), ``CU_COUNT`` against the
-decisions received and ``STATUS`` for ENABLED and READY. After any reset or
+decisions received, ``CU_INTERVAL_MAX`` against the intervals seen at the
+``dec_`` port and ``STATUS`` for ENABLED and READY. After any reset or
 disable the expected words restart from the beginning of the segment.
 
 Runs
@@ -51,7 +52,8 @@ Plusargs                           Case              Checks
                                                      in between, ``FIGURE cu_interval_max``, residual latency
 ``+test=errors``                   errors            reset value, read and write of every register, read-only
                                                      registers, unmapped addresses (``pslverr``, read 0, nothing
-                                                     written), ``ID`` with ``LANES``, ``SPS_TOOLS``, ``STATUS``
+                                                     written), ``ID`` with ``LANES`` and revision 1, ``SPS_TOOLS``,
+                                                     writes to ``CU_INTERVAL_MAX`` with and without traffic, ``STATUS``
                                                      (BUSY in traffic and idle after), bad candidate words and the
                                                      ``ERROR`` bits they raise, ``irq`` for each enable bit, write one
                                                      to clear, configuration written while enabled,
@@ -68,12 +70,16 @@ Plusargs                           Case              Checks
 ``+test=stalls +seed=2``           stalls            as seed 1, with ``res_ready`` held low for 4,000 cycles from nine
                                                      CUs before the end of each CTU but the last, candidate words
                                                      held back for CUs 140 to 159, the decision queue filled after
-                                                     decisions 19 and 99
+                                                     decisions 19 and 99, ``dec_ready`` held low for 65,600 cycles
+                                                     after decision 59, so that ``CU_INTERVAL_MAX`` saturates
 ``+test=resets +seed=3``           stalls            ``rst_n`` alone in a transfer cycle of each port, ``presetn``
                                                      alone in an APB read and in a write, ``presetn`` between
                                                      accesses, both together, all 40 ns long, in mid-traffic, then
                                                      ``rst_n`` in a ``src_`` and a ``cand_`` transfer and
-                                                     ``presetn`` in a read with ``test_mode`` at 1
+                                                     ``presetn`` in a read with ``test_mode`` at 1, each reset
+                                                     alone once ``CU_INTERVAL_MAX`` is above 0, and with the block
+                                                     disabled ``presetn`` between the reads of a pair and reads of
+                                                     0x024, 0x028 and 0x02C set up around the end of ``presetn``
 ``+test=cdc +seed=4``              errors            20 passes: each reset alone at eight phases of a ``CU_COUNT``
                                                      read and twice after an erroneous CU, the ``pclk`` phase moved
                                                      each time
@@ -199,7 +205,102 @@ the decision queue and never fall, once the count of the previous pass, which
 a read just after the enable may still return, has been replaced.
 
 A watchdog fails the run when no port and no APB access has moved for 20,000
-``clk`` cycles, and each run has a budget of simulated cycles.
+``clk`` cycles, and each run has a budget of simulated cycles. The reads that
+poll ``CU_INTERVAL_MAX`` in traffic do not count as a move.
+
+CU interval register
+--------------------
+
+The bench keeps its own account of ``CU_INTERVAL_MAX`` at the ``dec_`` port.
+On every ``clk`` edge with ``dec_valid`` and ``dec_ready`` at 1 it takes the
+cycles since the previous transfer, capped at 0xFFFF, into a running maximum,
+and stores the maximum under the transfer count. The account starts again when
+the bench enables the block and on every ``clk`` edge of a core reset, since a
+transfer on the first two edges of a reset is still counted before the reset
+clears the core. It counts every transfer, also in a pass that a reset or a
+disable drops later, and it is kept through a disable and an APB reset alone,
+as the core keeps its own.
+
+The register is read as software reads it: ``CU_COUNT``, ``CU_INTERVAL_MAX``
+and ``CU_COUNT`` again, repeated up to eight times while the counts differ or
+while a count of 2 or more comes with a maximum of 0. The count of a pair must
+not exceed the transfers seen, and the maximum must equal the one stored under
+that count. Whenever the bench waits for the end of a pass, it reads pairs at
+random spacings of 0 to 15 ``pclk`` cycles, from 12 ``pclk`` cycles after the
+enable on, when no snapshot of the pass before can land any more. Flat CUs
+are decided about every 45 cycles, faster than the three reads (about 53
+``clk`` cycles), so in traffic the counts often stay apart. Such a read finds
+no pair and is not judged.
+
+With no traffic the pair is exact. Once no decision has moved, the bench waits
+11 ``pclk`` cycles, one more than the snapshot lag, and the count and the
+maximum must then equal the account. This is done at the end of every segment
+and after the events below.
+
+==================================  ===============================  ==============================================
+Event                               Read                             Expected
+==================================  ===============================  ==============================================
+``rst_n`` alone                     first read after the release     0
+``rst_n`` alone, maximum above 0    from 25 ns into the reset        0, and after the lag a count and maximum of 0
+``presetn`` alone, maximum above 0  in the first ``pclk`` cycle      0 without ``pslverr``, and after the lag the
+                                    after the release                pair that the core kept
+``presetn`` alone                   after ENABLED falls and the lag  the pair that the core kept
+both resets                         after the lag                    a count and maximum of 0
+disable                             after the lag                    the pair that the core kept
+``presetn`` between the reads of a  second read in the first         0 from the second read, the kept count from
+pair, block disabled                ``pclk`` cycle after the         the first and third, then the pair that the
+                                    release, third after the lag     core kept when the rule repeats the reads
+``presetn`` alone, block disabled   0x024, 0x028 and 0x02C set up    ``ID`` with revision 1, 0 from 0x028 and 0
+                                    in the last two cycles of the    with ``pslverr`` from 0x02C, each with
+                                    reset and the first three after  ``pready``
+==================================  ===============================  ==============================================
+
+The resets run has every row, restart_resets the first and the fourth to
+sixth, and cdc the first and the fourth in each of its passes. The read in the
+first cycle after an APB reset relies on the crossing that the plan describes:
+the first snapshot after the reset waits for the request and then for the
+acknowledge through two ``pclk`` flops, so it lands after that read has taken
+``prdata``.
+
+The last two rows come in the resets run after the APB reset between
+accesses. The bench waits for a maximum above 0 in traffic, disables the
+block and checks the pair that the core kept, which holds 2 or more
+decisions. It then reads a pair with an APB reset inside, the case that the
+rule on a maximum of 0 is there for. ``presetn`` falls 1 ns after the edge
+that ends the first read and is held for 40 ns. The second read starts at
+the first ``pclk`` edge after the release, waits with ``pready`` at 0 until
+the registers have left reset, and takes its data before the first snapshot
+after the reset can land, so it reads 0. The third read waits 11 ``pclk``
+cycles and returns the kept count. The two counts agree, so only the second
+rule makes the reads repeat, and the repeated reads must give the kept pair.
+The run fails when the second read is not 0 or the third not the kept count,
+since the case would then not reach that rule.
+
+Still disabled, the bench reads ``ID``, ``CU_INTERVAL_MAX`` and 0x02C, each
+after an APB reset of its own, with the setup phase in each of the five
+``pclk`` cycles from two before the registers leave reset to the third after.
+``presetn`` falls 1 ns after a ``pclk`` edge and rises 1 ns after the fourth
+edge from there, so the registers are in reset from the second edge to the
+sixth and the reads are set up at edges four to eight. The first snapshot
+after the reset lands no earlier than the ninth edge, where the last of these
+reads takes its data, so 0x028 must read 0 in all five. After these resets
+the bench checks the reset values and, once the lag has passed, the pair that
+the core kept.
+
+In the seed 2 stalls run ``dec_ready`` is held low for 65,600 cycles once
+decision 59 has been taken, while the other ports run as usual. The interval
+that ends at decision 60 must then read 0xFFFF, and the run fails unless a
+read has returned 0xFFFF by its end. The watchdog counts this hold as progress.
+
+The errors run reads 0 from ``CU_INTERVAL_MAX`` after reset and writes ones to
+it with the other read-only registers. At the end of each segment, where the
+register holds the pass's maximum, it writes ones and then zeros there, which
+must return no ``pslverr`` and change nothing. ``ID`` must read revision 1 in
+bits 15:12. 0x028 has left the unmapped addresses, and 0x029 to 0x02B join
+0x02C there.
+
+Every run prints one line with the pairs checked in traffic, the reads that
+found none, the exact reads and the largest value read.
 
 Scan shift
 ----------
diff --git a/tb/lira_tb.sv b/tb/lira_tb.sv
index 402009c..5f3c9c5 100644
--- a/tb/lira_tb.sv
+++ b/tb/lira_tb.sv
@@ -26,6 +26,13 @@ module lira_tb;
   localparam int SHORT_CTU_CUS = 16;
   localparam int NOISE_CUS = 12;
 
+  // CU_INTERVAL_MAX saturates at 0xFFFF, and the snapshot that carries it
+  // with CU_COUNT lags the core by at most 10 pclk cycles
+  localparam longint INTERVAL_SATURATION = 65535;
+  localparam longint SATURATION_HOLD_CYCLES = 65600;
+  localparam int SNAPSHOT_LAG = 10;
+  localparam int PAIR_ATTEMPTS = 8;
+
   // Both edges of a reset are synchronized, so a port may still move on the
   // first two clock edges after its reset falls. From the third edge on it
   // must be closed. With test_mode at 1 the pins act directly, so the ports
@@ -54,9 +61,11 @@ module lira_tb;
   localparam logic [11:0] REG_CU_COUNT = 12'h01C;
   localparam logic [11:0] REG_SPS_TOOLS = 12'h020;
   localparam logic [11:0] REG_ID = 12'h024;
+  localparam logic [11:0] REG_CU_INTERVAL_MAX = 12'h028;
 
   localparam logic [31:0] SPS_TOOLS_VALUE = 32'h0000_005B;
-  localparam logic [31:0] ID_VALUE = 32'h4C | (LANES << 8);
+  localparam int ID_REVISION = 1;
+  localparam logic [31:0] ID_VALUE = 32'h4C | (LANES << 8) | (ID_REVISION << 12);
   localparam logic [31:0] SLICE_QP_RESET = 32;
   localparam logic [31:0] PIC_WIDTH_RESET = 3840;
   localparam logic [31:0] PIC_HEIGHT_RESET = 2160;
@@ -265,6 +274,28 @@ module lira_tb;
   int slow_cus = 0;
   longint last_decision_cycle = 0;
 
+  // CU_INTERVAL_MAX as the dec_ port shows it since the core last saw ENABLE
+  // rise: every transfer, stalls and dropped passes included
+  longint port_cycle = 0;
+  longint port_last_transfer = 0;
+  bit port_interval_open = 1'b0;
+  int port_count = 0;
+  longint port_interval_max = 0;
+  longint port_max_at [0:MAX_CUS];
+  bit polling = 1'b0;
+  logic [31:0] poll_random = 32'h7;
+  int pair_reads = 0;
+  int pairs_missed = 0;
+  logic [31:0] last_pair_maximum = '0;
+  int settled_reads = 0;
+  longint register_max_seen = 0;
+
+  // dec_ready held low long enough for CU_INTERVAL_MAX to saturate
+  int saturation_at = -1;
+  bit saturation_hold = 1'b0;
+  bit saturation_done = 1'b0;
+  longint saturation_start = 0;
+
   // reset monitors
   int core_low_edges = 0;
   int core_high_edges = 0;
@@ -547,14 +578,64 @@ module lira_tb;
                        QUEUE_FILL_CYCLES, dec_received - 1, res_received / 16 - dec_received));
     end
 
+    // The watchdog counts this hold as progress, since nothing may move
+    // while the interval grows past 0xFFFF.
+    if (traffic_on && saturation_at >= 0 && !saturation_done && !saturation_hold && !queue_hold &&
+        dec_received == saturation_at) begin
+      saturation_hold = 1'b1;
+      saturation_start = clk_cycles;
+    end
+    if (saturation_hold) begin
+      note_progress();
+      if (clk_cycles - saturation_start >= SATURATION_HOLD_CYCLES) begin
+        saturation_hold = 1'b0;
+        saturation_done = 1'b1;
+        $display("dec_ready held low for %0d cycles after decision %0d", SATURATION_HOLD_CYCLES, dec_received - 1);
+      end
+    end
+
     if (!traffic_on)
       dec_ready <= #(DRIVE_DELAY) 1'b1;
-    else if (queue_hold)
+    else if (queue_hold || saturation_hold)
       dec_ready <= #(DRIVE_DELAY) 1'b0;
     else
       dec_ready <= #(DRIVE_DELAY) port_active(dec_random, dec_hold);
   end
 
+  // CU interval at the dec_ port
+  function automatic void clear_port_intervals();
+    port_interval_open = 1'b0;
+    port_count = 0;
+    port_interval_max = 0;
+    port_max_at[0] = 0;
+  endfunction
+
+  // A transfer in the first two edges of a core reset still counts in the
+  // core, which the reset then clears, so the model is cleared on every edge
+  // of the reset.
+  always @(posedge clk) begin
+    longint interval;
+    port_cycle = port_cycle + 1;
+    if (rst_n !== 1'b1)
+      clear_port_intervals();
+    else if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
+      if (port_interval_open) begin
+        interval = port_cycle - port_last_transfer;
+        if (interval > INTERVAL_SATURATION)
+          interval = INTERVAL_SATURATION;
+        if (interval > port_interval_max)
+          port_interval_max = interval;
+      end
+      port_interval_open = 1'b1;
+      port_last_transfer = port_cycle;
+      if (port_count < MAX_CUS) begin
+        port_count = port_count + 1;
+        port_max_at[port_count] = port_interval_max;
+      end else
+        fail($sformatf("more than %0d dec_ transfers since the last enable", MAX_CUS));
+    end
+  end
+
   // With both output ports ready the first CU of a reloaded CTU is decided
   // within a bounded time of the last reload beat.
   task automatic reload_decided(input int reload);
@@ -736,7 +817,10 @@ module lira_tb;
     penable <= #(DRIVE_DELAY) 1'b0;
     if ($isunknown(error) || (!write && $isunknown(read_data)))
       fail($sformatf("unknown APB response at 0x%03h: prdata %h pslverr %b", address, read_data, error));
-    note_progress();
+
+    // polled reads keep the watchdog watching the traffic
+    if (!polling)
+      note_progress();
   endtask
 
   task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
@@ -781,6 +865,83 @@ module lira_tb;
     fail($sformatf("STATUS bit %0d not %b after %0d reads (%s)", bit_index, value, reads, what));
   endtask
 
+  // CU_COUNT, CU_INTERVAL_MAX and CU_COUNT again, repeated while the counts
+  // differ or while a count of 2 or more comes with a maximum of 0. CUs that
+  // are decided faster than the three reads can keep the counts apart, so
+  // only a read with no traffic fails when no pair comes.
+  task automatic read_interval_pair(output logic [31:0] count, output logic [31:0] maximum, input bit in_traffic,
+                                    input string what, output bit consistent);
+    logic [31:0] again;
+    consistent = 1'b0;
+    for (int attempt = 0; attempt < PAIR_ATTEMPTS && !consistent; attempt++) begin
+      apb_read(REG_CU_COUNT, count);
+      apb_read(REG_CU_INTERVAL_MAX, maximum);
+      apb_read(REG_CU_COUNT, again);
+      consistent = again == count && (count < 2 || maximum != 0);
+    end
+    if (!consistent && !in_traffic)
+      fail($sformatf("%s: no consistent pair in %0d attempts, CU_COUNT %0d and %0d around CU_INTERVAL_MAX %0d", what,
+                     PAIR_ATTEMPTS, count, again, maximum));
+  endtask
+
+  // a pair read in traffic belongs to the count that it shows
+  task automatic check_interval_pair(input string what);
+    logic [31:0] count;
+    logic [31:0] maximum;
+    bit consistent;
+    read_interval_pair(count, maximum, 1'b1, what, consistent);
+    if (!consistent) begin
+      pairs_missed = pairs_missed + 1;
+      return;
+    end
+    pair_reads = pair_reads + 1;
+    if (count > port_count)
+      fail($sformatf("%s: CU_COUNT reads %0d with %0d dec_ transfers seen", what, count, port_count));
+    else if (maximum !== 32'(port_max_at[count]))
+      fail($sformatf("%s: CU_INTERVAL_MAX reads %0d with CU_COUNT %0d, the dec_ port gave %0d", what, maximum, count,
+                     port_max_at[count]));
+    if (maximum > register_max_seen)
+      register_max_seen = maximum;
+    last_pair_maximum = maximum;
+  endtask
+
+  // pair reads in traffic until the maximum is above 0
+  task automatic wait_interval_above_zero(input string what);
+    last_pair_maximum = 0;
+    for (int attempt = 0; attempt < 20 && last_pair_maximum == 0; attempt++)
+      check_interval_pair(what);
+    if (last_pair_maximum == 0)
+      fail($sformatf("%s: CU_INTERVAL_MAX still reads 0 with %0d dec_ transfers", what, port_count));
+  endtask
+
+  // exact once no decision has moved for the snapshot lag
+  task automatic check_interval_settled(input string what);
+    logic [31:0] count;
+    logic [31:0] maximum;
+    bit consistent;
+    wait_pclk(SNAPSHOT_LAG + 1);
+    read_interval_pair(count, maximum, 1'b0, what, consistent);
+    settled_reads = settled_reads + 1;
+    if (count != port_count || maximum !== 32'(port_interval_max))
+      fail($sformatf("%s: CU_COUNT %0d and CU_INTERVAL_MAX %0d, the dec_ port gave %0d transfers, largest interval %0d",
+                     what, count, maximum, port_count, port_interval_max));
+    if (maximum > register_max_seen)
+      register_max_seen = maximum;
+  endtask
+
+  // Once the snapshot taken after the last enable can have landed, traffic
+  // waits poll the pair at a random spacing.
+  task automatic poll_interval();
+    if (pclk_cycles < enable_pclk + SNAPSHOT_LAG + 2) begin
+      @(posedge pclk);
+      return;
+    end
+    polling = 1'b1;
+    check_interval_pair("CU_INTERVAL_MAX in traffic");
+    polling = 1'b0;
+    wait_pclk(int'(next_random(poll_random) % 16));
+  endtask
+
   // resets
   task automatic pulse_core_reset(input realtime length);
     rst_n = 1'b0;
@@ -1005,6 +1166,7 @@ module lira_tb;
 
   task automatic enable_block();
     restart_traffic();
+    clear_port_intervals();
     apb_write(REG_CTRL, 32'h1);
     enable_pclk = pclk_cycles;
   endtask
@@ -1021,12 +1183,12 @@ module lira_tb;
 
   task automatic wait_first_cus(input int cus);
     while (!first_cus_done(cus))
-      @(posedge clk);
+      poll_interval();
   endtask
 
   task automatic wait_segment_done();
     while (!segment_done())
-      @(posedge clk);
+      poll_interval();
   endtask
 
   task automatic check_segment_end();
@@ -1035,8 +1197,9 @@ module lira_tb;
     apb_expect(REG_ERROR, ERROR_ALL, {27'h0, segment_errors}, "ERROR at the end of the segment");
     apb_expect(REG_CU_COUNT, 32'hFFFF_FFFF, dec_count, "CU_COUNT at the end of the segment");
     apb_expect(REG_STATUS, 32'h3, 32'h3, "STATUS ENABLED and READY at the end of the segment");
-    $display("case %s segment %0d: %0d CUs and %0d residual words checked", case_name, segment, dec_received,
-             res_received);
+    check_interval_settled("CU_INTERVAL_MAX at the end of the segment");
+    $display("case %s segment %0d: %0d CUs and %0d residual words checked, CU_INTERVAL_MAX %0d", case_name, segment,
+             dec_received, res_received, port_interval_max);
   endtask
 
   task automatic run_case(input string name);
@@ -1059,7 +1222,8 @@ module lira_tb;
     apb_expect(REG_ERROR, ERROR_ALL, {27'h0, errors_before(cus)}, "ERROR after the first CUs");
     apb_expect(REG_CU_COUNT, 32'hFFFF_FFFF, cus, "CU_COUNT after the first CUs");
     apb_expect(REG_STATUS, 32'h3, 32'h3, "STATUS ENABLED and READY after the first CUs");
-    $display("case %s segment 0: the first %0d CUs checked", case_name, cus);
+    check_interval_settled("CU_INTERVAL_MAX after the first CUs");
+    $display("case %s segment 0: the first %0d CUs checked, CU_INTERVAL_MAX %0d", case_name, cus, port_interval_max);
   endtask
 
   task automatic run_segments(input string name, input int segments);
@@ -1137,14 +1301,15 @@ module lira_tb;
   task automatic check_register_file();
     logic [31:0] data;
     logic error;
-    logic [11:0] unmapped [0:9];
-    logic [11:0] read_only [0:3];
-    logic [31:0] read_only_values [0:3];
+    logic [11:0] unmapped [0:11];
+    logic [11:0] read_only [0:4];
+    logic [31:0] read_only_values [0:4];
 
     // reset values
     check_reset_values("after reset");
     apb_expect(REG_STATUS, 32'h7, 32'h0, "STATUS after reset");
     apb_expect(REG_CU_COUNT, 32'hFFFF_FFFF, 32'h0, "CU_COUNT after reset");
+    apb_expect(REG_CU_INTERVAL_MAX, 32'hFFFF_FFFF, 32'h0, "CU_INTERVAL_MAX after reset");
     apb_expect(REG_SPS_TOOLS, 32'hFFFF_FFFF, SPS_TOOLS_VALUE, "SPS_TOOLS");
     apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
 
@@ -1175,10 +1340,12 @@ module lira_tb;
     read_only[1] = REG_CU_COUNT;
     read_only[2] = REG_SPS_TOOLS;
     read_only[3] = REG_ID;
+    read_only[4] = REG_CU_INTERVAL_MAX;
     read_only_values[0] = 32'h0;
     read_only_values[1] = 32'h0;
     read_only_values[2] = SPS_TOOLS_VALUE;
     read_only_values[3] = ID_VALUE;
+    read_only_values[4] = 32'h0;
     foreach (read_only[i]) begin
       apb_write(read_only[i], 32'hFFFF_FFFF);
       wait_pclk(4);
@@ -1190,16 +1357,18 @@ module lira_tb;
     apb_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after a clear with nothing set");
 
     // unmapped and unaligned addresses
-    unmapped[0] = 12'h028;
-    unmapped[1] = 12'h02C;
-    unmapped[2] = 12'h040;
-    unmapped[3] = 12'h100;
-    unmapped[4] = 12'h800;
-    unmapped[5] = 12'hFFC;
-    unmapped[6] = 12'h001;
-    unmapped[7] = 12'h005;
-    unmapped[8] = 12'h00A;
-    unmapped[9] = 12'h01B;
+    unmapped[0] = 12'h02C;
+    unmapped[1] = 12'h040;
+    unmapped[2] = 12'h100;
+    unmapped[3] = 12'h800;
+    unmapped[4] = 12'hFFC;
+    unmapped[5] = 12'h001;
+    unmapped[6] = 12'h005;
+    unmapped[7] = 12'h00A;
+    unmapped[8] = 12'h01B;
+    unmapped[9] = 12'h029;
+    unmapped[10] = 12'h02A;
+    unmapped[11] = 12'h02B;
     foreach (unmapped[i]) begin
       apb_access(1'b0, unmapped[i], 32'h0, data, error);
       if (error !== 1'b1 || data !== 32'h0)
@@ -1260,6 +1429,12 @@ module lira_tb;
         fail("STATUS.BUSY never read 1 during traffic");
       check_segment_end();
       apb_expect(REG_STATUS, 32'h4, 32'h0, "STATUS.BUSY once idle");
+
+      // CU_INTERVAL_MAX ignores writes, without an error
+      apb_write(REG_CU_INTERVAL_MAX, 32'hFFFF_FFFF);
+      apb_write(REG_CU_INTERVAL_MAX, 32'h0);
+      check_interval_settled("CU_INTERVAL_MAX after writes to it");
+
       if (irq !== 1'b0)
         fail("irq raised with IRQ_ENABLE clear");
       irq_forbidden = 1'b0;
@@ -1338,6 +1513,7 @@ module lira_tb;
     wait_transfer_cycle(port);
     pulse_core_reset(RESET_LENGTH);
     restart_traffic();
+    apb_expect(REG_CU_INTERVAL_MAX, 32'hFFFF_FFFF, 32'h0, "CU_INTERVAL_MAX after a core reset");
     check_registers_kept(irq_enable, $sformatf("after a core reset in a transfer on port %0d", port));
     wait_status(STATUS_READY, 1'b1, "after the core reset");
     $display("core reset in a transfer cycle on port %0d at %0t", port, $realtime);
@@ -1365,9 +1541,124 @@ module lira_tb;
     check_reset_values("after the APB reset");
     wait_status(STATUS_ENABLED, 1'b0, "after the APB reset", 3);
     check_traffic_dropped(100);
+    check_interval_settled("CU_COUNT and CU_INTERVAL_MAX kept through an APB reset");
     $display("APB reset in a %s access at %0t", access_name(write), $realtime);
   endtask
 
+  // A core reset alone clears CU_INTERVAL_MAX on the pclk side once the
+  // reset has crossed, so a read that starts 25 ns into it returns 0.
+  task automatic core_reset_with_interval(input logic [31:0] irq_enable);
+    logic [31:0] data;
+    wait_decisions(3);
+    wait_interval_above_zero("CU_INTERVAL_MAX before a core reset");
+    fork
+      pulse_core_reset(RESET_LENGTH);
+    join_none
+    #(25.0);
+    apb_read(REG_CU_INTERVAL_MAX, data);
+    if (data !== 32'h0)
+      fail($sformatf("CU_INTERVAL_MAX reads %0d across a core reset", data));
+    wait (rst_n === 1'b1);
+    restart_traffic();
+    apb_expect(REG_CU_INTERVAL_MAX, 32'hFFFF_FFFF, 32'h0, "CU_INTERVAL_MAX after a core reset");
+    check_interval_settled("CU_COUNT and CU_INTERVAL_MAX after a core reset");
+    check_registers_kept(irq_enable, "after a core reset with CU_INTERVAL_MAX above 0");
+    wait_status(STATUS_READY, 1'b1, "after the core reset");
+    $display("core reset with CU_INTERVAL_MAX at %0d cycles at %0t", last_pair_maximum, $realtime);
+  endtask
+
+  // An APB reset alone reads 0 until the first snapshot after it, which
+  // brings back the pair that the core kept.
+  task automatic apb_reset_with_interval();
+    logic [31:0] data;
+    logic error;
+    wait_decisions(3);
+    wait_interval_above_zero("CU_INTERVAL_MAX before an APB reset");
+    pulse_apb_reset(RESET_LENGTH);
+    apb_access(1'b0, REG_CU_INTERVAL_MAX, 32'h0, data, error);
+    if (error !== 1'b0 || data !== 32'h0)
+      fail($sformatf("CU_INTERVAL_MAX in the first cycle after an APB reset: %h with pslverr %b", data, error));
+    check_reset_values("after an APB reset with CU_INTERVAL_MAX above 0");
+    wait_status(STATUS_ENABLED, 1'b0, "after an APB reset with CU_INTERVAL_MAX above 0", 3);
+    check_traffic_dropped(50);
+    check_interval_settled("CU_COUNT and CU_INTERVAL_MAX kept through an APB reset");
+    $display("APB reset with CU_INTERVAL_MAX at %0d cycles at %0t", port_interval_max, $realtime);
+  endtask
+
+  // disabled with a pair of 2 or more decisions and a maximum above 0
+  task automatic disable_with_interval();
+    wait_decisions(3);
+    wait_interval_above_zero("CU_INTERVAL_MAX before a disable");
+    apb_write(REG_CTRL, 32'h0);
+    wait_status(STATUS_ENABLED, 1'b0, "after a disable with CU_INTERVAL_MAX above 0", 3);
+    check_traffic_dropped(50);
+    check_interval_settled("CU_COUNT and CU_INTERVAL_MAX kept through a disable");
+    if (port_count < 2 || port_interval_max == 0)
+      fail($sformatf("disabled with %0d dec_ transfers and a largest interval of %0d, too few for a pair read",
+                     port_count, port_interval_max));
+  endtask
+
+  // The second read of the pair comes in the first pclk cycle after presetn
+  // rises, before the first snapshot after the reset can land, and must read 0.
+  // The third waits for the snapshot lag and reads the kept count again. The
+  // counts then agree, so only the rule on a maximum of 0 repeats the reads.
+  task automatic apb_reset_in_pair();
+    logic [31:0] count;
+    logic [31:0] maximum;
+    logic [31:0] again;
+    bit consistent;
+    apb_read(REG_CU_COUNT, count);
+    #(1.0);
+    pulse_apb_reset(RESET_LENGTH);
+    apb_read(REG_CU_INTERVAL_MAX, maximum);
+    wait_pclk(SNAPSHOT_LAG + 1);
+    apb_read(REG_CU_COUNT, again);
+    if (count != port_count || maximum !== 32'h0 || again != port_count)
+      fail($sformatf("APB reset in a pair read: CU_COUNT %0d, CU_INTERVAL_MAX %0d, CU_COUNT %0d, expected %0d, 0, %0d",
+                     count, maximum, again, port_count, port_count));
+
+    // the reads repeated as the rule asks
+    read_interval_pair(count, maximum, 1'b0, "pair read repeated after an APB reset", consistent);
+    if (count != port_count || maximum !== 32'(port_interval_max))
+      fail($sformatf("pair read repeated after an APB reset: CU_COUNT %0d and CU_INTERVAL_MAX %0d, kept %0d and %0d",
+                     count, maximum, port_count, port_interval_max));
+    $display("APB reset in a pair read: %0d, 0, %0d, then %0d and %0d as kept", port_count, port_count, count,
+             maximum);
+  endtask
+
+  // Reads set up in each of the last two pclk cycles in which the APB
+  // registers are held in reset and the first three after it. presetn falls
+  // 1 ns after a pclk edge and rises 1 ns after the fourth edge from there, so
+  // the registers are in reset from the second edge to the sixth. The first
+  // snapshot after the reset lands no earlier than the ninth edge, where the
+  // last of these reads takes its data, so 0x028 reads 0 in all five.
+  task automatic reads_around_apb_reset();
+    logic [11:0] addresses [0:2];
+    logic [31:0] values [0:2];
+    logic errors [0:2];
+    logic [31:0] data;
+    logic error;
+    addresses = '{REG_ID, REG_CU_INTERVAL_MAX, 12'h02C};
+    values = '{ID_VALUE, 32'h0, 32'h0};
+    errors = '{1'b0, 1'b0, 1'b1};
+    foreach (addresses[i])
+      for (int cycle = -2; cycle <= 2; cycle++) begin
+        @(posedge pclk);
+        fork
+          begin
+            #(1.0);
+            pulse_apb_reset(RESET_LENGTH);
+          end
+        join_none
+        wait_pclk(5 + cycle);
+        apb_access(1'b0, addresses[i], 32'h0, data, error);
+        if (data !== values[i] || error !== errors[i])
+          fail($sformatf("0x%03h set up %0d cycles from the end of an APB reset: %h pslverr %b, expected %h pslverr %b",
+                         addresses[i], cycle, data, error, values[i], errors[i]));
+      end
+    $display("ID, CU_INTERVAL_MAX and 0x02C read in the cycles around the end of an APB reset");
+  endtask
+
   task automatic reprogram(input logic [31:0] irq_enable);
     apb_write(REG_SLICE_QP, config_words[0]);
     apb_write(REG_PIC_WIDTH, config_words[1]);
@@ -1399,6 +1690,7 @@ module lira_tb;
     core_reset_in_transfer(1, irq_enable);
     core_reset_in_transfer(2, irq_enable);
     core_reset_in_transfer(3, irq_enable);
+    core_reset_with_interval(irq_enable);
 
     // APB reset alone, in a read and in a write
     wait_decisions(2);
@@ -1415,14 +1707,29 @@ module lira_tb;
     check_reset_values("after an APB reset between accesses");
     wait_status(STATUS_ENABLED, 1'b0, "after an APB reset between accesses", 3);
     check_traffic_dropped(50);
+    check_interval_settled("CU_COUNT and CU_INTERVAL_MAX kept through an APB reset between accesses");
+    reprogram(irq_enable);
+
+    // APB resets with the block disabled and holding a pair
+    disable_with_interval();
+    apb_reset_in_pair();
+    reads_around_apb_reset();
+    check_reset_values("after the APB resets with the block disabled");
+    check_interval_settled("CU_COUNT and CU_INTERVAL_MAX kept through the APB resets");
+    reprogram(irq_enable);
+
+    // APB reset alone, CU_INTERVAL_MAX read in the first pclk cycle after it
+    apb_reset_with_interval();
     reprogram(irq_enable);
 
     // both resets together, in a decision transfer
     wait_transfer_cycle(3);
     pulse_both_resets(RESET_LENGTH);
     apb_expect(REG_CTRL, 32'h1, 32'h0, "CTRL in the first cycle after both resets");
+    apb_expect(REG_CU_INTERVAL_MAX, 32'hFFFF_FFFF, 32'h0, "CU_INTERVAL_MAX after both resets");
     check_reset_values("after both resets");
     check_traffic_dropped(50);
+    check_interval_settled("CU_COUNT and CU_INTERVAL_MAX after both resets");
     reprogram(irq_enable);
 
     // scan test mode, where the reset pins act without their synchronizers
@@ -1480,6 +1787,7 @@ module lira_tb;
     wait_reload_beat(0, draw);
     pulse_core_reset(RESET_LENGTH);
     restart_traffic();
+    apb_expect(REG_CU_INTERVAL_MAX, 32'hFFFF_FFFF, 32'h0, "CU_INTERVAL_MAX after a core reset in a reload");
     check_registers_kept(irq_enable, "after a core reset in a reload");
     wait_status(STATUS_READY, 1'b1, "after the core reset in a reload");
 
@@ -1489,6 +1797,7 @@ module lira_tb;
     check_reset_values("after an APB reset in a reload");
     wait_status(STATUS_ENABLED, 1'b0, "after an APB reset in a reload", 3);
     check_traffic_dropped(100);
+    check_interval_settled("CU_COUNT and CU_INTERVAL_MAX kept through an APB reset in a reload");
     reprogram(irq_enable);
 
     // both resets, in the first reload
@@ -1497,6 +1806,7 @@ module lira_tb;
     apb_expect(REG_CTRL, 32'h1, 32'h0, "CTRL in the first cycle after both resets in a reload");
     check_reset_values("after both resets in a reload");
     check_traffic_dropped(50);
+    check_interval_settled("CU_COUNT and CU_INTERVAL_MAX after both resets in a reload");
     reprogram(irq_enable);
 
     // disable in the second reload
@@ -1504,6 +1814,7 @@ module lira_tb;
     apb_write(REG_CTRL, 32'h0);
     wait_status(STATUS_ENABLED, 1'b0, "after a disable in a reload", 3);
     check_traffic_dropped(50);
+    check_interval_settled("CU_COUNT and CU_INTERVAL_MAX kept through a disable");
     enable_block();
 
     // last pass to the end
@@ -1576,6 +1887,7 @@ module lira_tb;
     wait_pclk(10);
     apb_expect(REG_ERROR, ERROR_ALL, {27'h0, errors_before(first_error + 1)}, "ERROR after the first CUs");
     apb_expect(REG_CU_COUNT, 32'hFFFF_FFFF, first_error + 1, "CU_COUNT after the first CUs");
+    check_interval_settled("CU_INTERVAL_MAX after the first CUs");
     if (irq !== 1'b1)
       fail("irq low with an error set and enabled");
     apb_write(REG_ERROR, ERROR_ALL);
@@ -1600,8 +1912,10 @@ module lira_tb;
       apb_expect(REG_IRQ_ENABLE, 32'h1F, ERROR_ALL, "IRQ_ENABLE after a core reset");
       wait_status(STATUS_READY, 1'b1, "after a core reset");
       apb_expect(REG_CU_COUNT, 32'hFFFF_FFFF, 32'h0, "CU_COUNT after a core reset");
+      apb_expect(REG_CU_INTERVAL_MAX, 32'hFFFF_FFFF, 32'h0, "CU_INTERVAL_MAX after a core reset");
     end else begin
       check_reset_values("after an APB reset");
+      check_interval_settled("CU_COUNT and CU_INTERVAL_MAX kept through an APB reset");
       configured = 1'b0;
     end
     irq_forbidden = 1'b0;
@@ -1710,6 +2024,7 @@ module lira_tb;
     check_reset_values("after reset from a random state");
     apb_expect(REG_STATUS, 32'h7, 32'h0, "STATUS after reset from a random state");
     apb_expect(REG_CU_COUNT, 32'hFFFF_FFFF, 32'h0, "CU_COUNT after reset from a random state");
+    apb_expect(REG_CU_INTERVAL_MAX, 32'hFFFF_FFFF, 32'h0, "CU_INTERVAL_MAX after reset from a random state");
     apb_write(REG_IRQ_ENABLE, ERROR_ALL);
     irq_forbidden = 1'b1;
     open_case("stalls");
@@ -1798,6 +2113,10 @@ module lira_tb;
         cycle_budget = 150000;
         stalls_on = 1'b1;
         ctu_hold_on = seed % 2 == 0;
+        if (seed % 2 == 0) begin
+          saturation_at = 60;
+          cycle_budget = cycle_budget + SATURATION_HOLD_CYCLES;
+        end
         if (seed % 2 == 1) begin
           starve_first = 4;
           starve_last = 28;
@@ -1822,6 +2141,8 @@ module lira_tb;
         // ends of CTUs 0 and 1 keep the bank wanted next from being released.
         if (ctu_hold_on && ctu_holds < 2)
           fail($sformatf("residual port held at %0d CTU ends, expected 2", ctu_holds));
+        if (saturation_at >= 0 && register_max_seen != INTERVAL_SATURATION)
+          fail($sformatf("CU_INTERVAL_MAX reached %0d after the long dec_ready hold, not 0xFFFF", register_max_seen));
       end
       "resets": begin
         cycle_budget = 100000;
@@ -1855,6 +2176,8 @@ module lira_tb;
 
     if (!finished) begin
       finished = 1'b1;
+      $display("CU_INTERVAL_MAX: %0d pairs checked in traffic (%0d found none), %0d once settled, largest %0d cycles",
+               pair_reads, pairs_missed, settled_reads, register_max_seen);
       $display("FIGURE cycles %0d", clk_cycles);
       $display("BENCH PASS");
       $finish;
