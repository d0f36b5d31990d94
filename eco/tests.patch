diff --git a/model/binner_model.py b/model/binner_model.py
index 9ed457c..c2f4328 100644
--- a/model/binner_model.py
+++ b/model/binner_model.py
@@ -311,3 +311,75 @@ def read_lists(image, bases, geometry):
             fill = CHUNK_ENTRIES
         lists[tile] = entries
     return lists
+
+
+# Status and interrupt
+
+STATUS_RESET = 0x200
+FRAME_DONE = 0
+POOL_EMPTY = 1
+WRITE_ERROR = 2
+INIT_DONE = 3
+FRAME_ACTIVE = 8
+INIT_BUSY = 9
+STICKY_BITS = 0x00F
+IRQ_SOURCES = 0x00F
+
+
+class StatusRegister:
+    """STATUS, IRQ_ENABLE and irq as software sees them, stepped one clk cycle at a time.
+
+    A sticky bit is set by its event and cleared by a write of 1, whose level reaches the
+    core for two clk cycles and acts in the first only. A set in the cycle of a clear wins.
+    """
+
+    def __init__(self):
+        self.status = STATUS_RESET
+        self.irq_enable = 0
+        self.clear_level = 0
+
+    def core_reset(self):
+        self.status = STATUS_RESET
+        self.clear_level = 0
+
+    def control_reset(self):
+        self.irq_enable = 0
+
+    def write_irq_enable(self, value):
+        self.irq_enable = value & IRQ_SOURCES
+
+    def step(self, sets=0, clear=0, init_end=False, frame_start=False, frame_end=False):
+        if init_end:
+            self.status &= ~(1 << INIT_BUSY)
+            sets |= 1 << INIT_DONE
+        if frame_start:
+            self.status |= 1 << FRAME_ACTIVE
+        if frame_end:
+            self.status &= ~(1 << FRAME_ACTIVE)
+            sets |= 1 << FRAME_DONE
+        first = clear & ~self.clear_level
+        self.clear_level = clear
+        sticky = (self.status & STICKY_BITS & ~first) | (sets & STICKY_BITS)
+        self.status = (self.status & ~STICKY_BITS) | sticky
+
+    def write_status(self, value, sets_first=0, sets_second=0):
+        """A write of 1s to STATUS, with the sets that meet the two cycles of its level."""
+        clear = value & STICKY_BITS
+        self.step(sets=sets_first, clear=clear)
+        self.step(sets=sets_second, clear=clear)
+        self.step()
+
+    @property
+    def irq(self):
+        return int(self.status & self.irq_enable & IRQ_SOURCES != 0)
+
+
+def init_done_after_clear(offset):
+    """INIT_DONE once a STATUS write of bit 3 has met head initialisation's end, the first
+    cycle of the clear lying offset cycles after the cycle in which INIT_BUSY falls."""
+    status = StatusRegister()
+    start = max(0, -offset)
+    for cycle in range(start + max(offset, 0) + 4):
+        clear = 1 << INIT_DONE if start + offset <= cycle <= start + offset + 1 else 0
+        status.step(clear=clear, init_end=cycle == start)
+    return status.status >> INIT_DONE & 1
diff --git a/model/check_model.py b/model/check_model.py
index a22bcbd..20003f1 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -7,8 +7,9 @@ from pathlib import Path
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
-from binner_model import (ALWAYS, Bases, Edge, Geometry, Record, bin_frame,  # noqa: E402
-                          memory_image, read_lists, triangle_record)
+from binner_model import (ALWAYS, WRITE_ERROR, Bases, Edge, Geometry, Record,  # noqa: E402
+                          StatusRegister, bin_frame, init_done_after_clear, memory_image,
+                          read_lists, triangle_record)
 
 failures = []
 
@@ -134,6 +135,33 @@ result = bin_frame(records, geometry)
 bases = Bases(block=0x1200000000, chunk=0x3400000000, head=0x5600000000, pool_base=100)
 expect(read_lists(memory_image(result, bases), bases, geometry) == result.lists, "image holds every list")
 
+# status bits and irq
+status = StatusRegister()
+expect(status.status == 0x200 and status.irq == 0, "STATUS resets to 0x200")
+status.step(init_end=True)
+expect(status.status == 0x008, "INIT_DONE set as INIT_BUSY falls")
+status.write_irq_enable(0xFFFFFFFF)
+expect(status.irq_enable == 0xF and status.irq == 1, "IRQ_ENABLE[3:0] and irq from INIT_DONE")
+status.write_irq_enable(0x7)
+expect(status.irq == 0, "INIT_DONE without its enable")
+status.write_irq_enable(0x8)
+status.control_reset()
+expect(status.status == 0x008 and status.irq_enable == 0 and status.irq == 0,
+       "a control reset keeps INIT_DONE and clears IRQ_ENABLE")
+status.write_status(0x7)
+expect(status.status == 0x008, "clearing the other bits keeps INIT_DONE")
+status.write_status(0x8)
+expect(status.status == 0x000, "writing 1 clears INIT_DONE")
+status.write_status(1 << WRITE_ERROR, sets_first=1 << WRITE_ERROR)
+expect(status.status == 0x004, "an error response in the clear's first cycle leaves WRITE_ERROR set")
+status.write_status(1 << WRITE_ERROR, sets_second=1 << WRITE_ERROR)
+expect(status.status == 0x004, "an error response in the clear's second cycle leaves WRITE_ERROR set")
+status.step(frame_start=True)
+status.core_reset()
+expect(status.status == 0x200, "a core reset clears every status bit")
+expect([init_done_after_clear(offset) for offset in range(-3, 4)] == [1, 1, 1, 1, 0, 0, 0],
+       "INIT_DONE around a clear: set wins, and the clear acts in its first cycle only")
+
 if failures:
     for text in failures:
         print(f"FAIL {text}")
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 6f86999..77f6091 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -7,6 +7,10 @@ transfers (a control word {gap cycles, probe, end} and four record words, low
 word first), one word a block {records, touched, steps}, and the expected
 lists: a word {tile, entry count} for every tile with entries, followed by its
 entries {block number, mask}, newest first. A word 0xFF.. closes the file.
+
+The status file holds what the model's status rule gives at the bench's checkpoints
+(register values, irq for every STATUS and IRQ_ENABLE pair, and INIT_DONE after a clear
+that meets the end of head initialisation), in the same word form.
 """
 
 import argparse
@@ -16,12 +20,14 @@ from pathlib import Path
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
-from binner_model import (ALWAYS, Edge, Geometry, Record, bin_frame,  # noqa: E402
-                          edges_from_triangle, read_tiles_per_slice, triangle_record)
+from binner_model import (ALWAYS, INIT_DONE, STICKY_BITS, Edge, Geometry, Record,  # noqa: E402
+                          StatusRegister, bin_frame, edges_from_triangle, init_done_after_clear,
+                          read_tiles_per_slice, triangle_record)
 
 ROOT = Path(__file__).resolve().parent.parent
 COMMAND = "python3 model/gen_cases.py"
 MAGIC = 0x4A46544300000001
+STATUS_MAGIC = 0x4A46545300000001
 
 
 class Transfer:
@@ -663,6 +669,86 @@ CASES = [case_workload, case_latency, case_random, case_registers, case_frame_en
          case_diagonal, case_pile, case_pool, case_axi_reset, case_frames, case_ctrl_reset]
 
 
+# Status checkpoints, in the order of the bench's checkpoint list
+
+REG_STATUS = 0x04
+REG_IRQ_ENABLE = 0x08
+
+
+def checkpoints():
+    initialised = StatusRegister()
+    initialised.step(init_end=True)
+
+    running = StatusRegister()
+    running.step(init_end=True)
+    running.step(frame_start=True)
+
+    finished = StatusRegister()
+    finished.step(init_end=True)
+    finished.step(frame_start=True)
+    finished.step(frame_end=True)
+
+    others_cleared = StatusRegister()
+    others_cleared.step(init_end=True)
+    others_cleared.write_status(STICKY_BITS & ~(1 << INIT_DONE))
+
+    init_done_cleared = StatusRegister()
+    init_done_cleared.step(init_end=True)
+    init_done_cleared.write_status(1 << INIT_DONE)
+
+    control_reset = StatusRegister()
+    control_reset.step(init_end=True)
+    control_reset.step(frame_start=True)
+    control_reset.control_reset()
+
+    cleared_in_reset = StatusRegister()
+    cleared_in_reset.core_reset()
+    cleared_in_reset.write_status(1 << INIT_DONE)
+    cleared_in_reset.step(init_end=True)
+
+    enable_ones = StatusRegister()
+    enable_ones.write_irq_enable(0xFFFFFFFF)
+
+    return [("STATUS during head initialisation", REG_STATUS, StatusRegister().status),
+            ("STATUS after head initialisation", REG_STATUS, initialised.status),
+            ("STATUS in a frame after head initialisation", REG_STATUS, running.status),
+            ("STATUS after a frame", REG_STATUS, finished.status),
+            ("STATUS after a write of 1 to the other sticky bits", REG_STATUS, others_cleared.status),
+            ("STATUS after a write of 1 to INIT_DONE", REG_STATUS, init_done_cleared.status),
+            ("STATUS after a control reset in a frame", REG_STATUS, control_reset.status),
+            ("STATUS after head initialisation that followed a clear", REG_STATUS, cleared_in_reset.status),
+            ("IRQ_ENABLE after a write of all ones", REG_IRQ_ENABLE, enable_ones.irq_enable)]
+
+
+def write_status_rule(directory):
+    points = checkpoints()
+    offsets = range(-8, 9)
+    lines = [f"// Generated by {COMMAND} from the reference model in model/; do not edit.",
+             "// Status rule: register checkpoints, irq by STATUS[3:0] and IRQ_ENABLE[3:0], "
+             "INIT_DONE after a clear that meets the end of head initialisation",
+             f"{STATUS_MAGIC:016x}",
+             f"{len(points):08x}{len(offsets):08x}"]
+    for number, (name, register, value) in enumerate(points):
+        lines.append(f"// {number}: {name}")
+        lines.append(f"c0{number:02x}{register:02x}00{value:08x}")
+    lines.append("// irq, bit s of word e for STATUS[3:0] = s and IRQ_ENABLE[3:0] = e")
+    for enable in range(16):
+        bits = 0
+        for status in range(16):
+            model = StatusRegister()
+            model.status = status
+            model.write_irq_enable(enable)
+            bits |= model.irq << status
+        lines.append(f"a0{enable:02x}00000000{bits:04x}")
+    lines.append("// INIT_DONE after a clear whose first cycle lies the given cycles after INIT_BUSY falls")
+    for offset in offsets:
+        lines.append(f"b000{offset & 0xFFFF:04x}0000000{init_done_after_clear(offset)}")
+    lines.append("ff" + "0" * 14)
+    path = Path(directory, "status.hex")
+    path.write_text("\n".join(lines) + "\n")
+    return path, len(points)
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
     parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
@@ -677,6 +763,8 @@ def main():
         words = sum(1 for line in path.read_text().splitlines() if line and not line.startswith("//"))
         print(f"{path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}: "
               f"{len(case.frames)} frames, {words} words")
+    path, count = write_status_rule(arguments.out)
+    print(f"{path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}: {count} checkpoints")
 
 
 if __name__ == "__main__":
diff --git a/tb/bench_pkg.sv b/tb/bench_pkg.sv
index 593ced3..934578a 100644
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -28,6 +28,7 @@ package bench_pkg;
     localparam int STATUS_FRAME_DONE   = 0;
     localparam int STATUS_POOL_EMPTY   = 1;
     localparam int STATUS_WRITE_ERROR  = 2;
+    localparam int STATUS_INIT_DONE    = 3;
     localparam int STATUS_FRAME_ACTIVE = 8;
     localparam int STATUS_INIT_BUSY    = 9;
 
@@ -216,4 +217,86 @@ package bench_pkg;
         return int'((longint'(bound) * 1000 + measured / 2) / measured);
     endfunction
 
+    // Status rule of the reference model: register values at the bench's checkpoints, irq for
+    // each STATUS[3:0] and IRQ_ENABLE[3:0], and INIT_DONE after a clear that meets the end of
+    // head initialisation. Checkpoints are listed in the generator's order.
+    localparam longint unsigned STATUS_MAGIC = 64'h4A46545300000001;
+    localparam int STATUS_WORDS = 256;
+
+    typedef enum int {
+        CHECK_IN_INIT,
+        CHECK_INITIALISED,
+        CHECK_FRAME_RUNNING,
+        CHECK_FRAME_DONE,
+        CHECK_OTHERS_CLEARED,
+        CHECK_INIT_DONE_CLEARED,
+        CHECK_CONTROL_RESET,
+        CHECK_CLEARED_IN_RESET,
+        CHECK_IRQ_ENABLE_ONES,
+        CHECKPOINTS
+    } checkpoint_t;
+
+    logic [63:0] status_words [0:STATUS_WORDS-1];
+    logic [31:0] checkpoint_value [CHECKPOINTS];
+    logic [15:0] irq_rule [16];
+    bit meeting_rule [int];
+
+    function automatic bit load_status_rule(string path);
+        int points;
+        int offsets;
+        int at;
+        for (int i = 0; i < STATUS_WORDS; i++)
+            status_words[i] = '1;
+        $readmemh(path, status_words);
+        if (status_words[0] !== STATUS_MAGIC) begin
+            fail($sformatf("%s is not a status rule of this bench; rerun the case generator", path));
+            return 0;
+        end
+        points = int'(status_words[1][63:32]);
+        offsets = int'(status_words[1][31:0]);
+        if (points != CHECKPOINTS) begin
+            fail($sformatf("%s has %0d checkpoints, the bench lists %0d", path, points, CHECKPOINTS));
+            return 0;
+        end
+        at = 2;
+        for (int point = 0; point < points; point++) begin
+            if (status_words[at][63:56] != 8'hC0 || int'(status_words[at][55:48]) != point) begin
+                fail($sformatf("%s: checkpoint %0d missing at word %0d", path, point, at));
+                return 0;
+            end
+            checkpoint_value[point] = status_words[at][31:0];
+            at++;
+        end
+        for (int enable = 0; enable < 16; enable++) begin
+            if (status_words[at][63:56] != 8'hA0 || int'(status_words[at][55:48]) != enable) begin
+                fail($sformatf("%s: irq rule for IRQ_ENABLE %h missing at word %0d", path, enable, at));
+                return 0;
+            end
+            irq_rule[enable] = status_words[at][15:0];
+            at++;
+        end
+        meeting_rule.delete();
+        for (int offset = 0; offset < offsets; offset++) begin
+            if (status_words[at][63:56] != 8'hB0) begin
+                fail($sformatf("%s: meeting rule missing at word %0d", path, at));
+                return 0;
+            end
+            meeting_rule[int'($signed(status_words[at][47:32]))] = status_words[at][0];
+            at++;
+        end
+        if (status_words[at] !== 64'hFF00_0000_0000_0000) begin
+            fail($sformatf("%s: no end word after the meeting rule", path));
+            return 0;
+        end
+        return 1;
+    endfunction
+
+    function automatic logic [31:0] expected(checkpoint_t point);
+        return checkpoint_value[point];
+    endfunction
+
+    function automatic bit irq_expected(logic [31:0] status, logic [31:0] enable);
+        return irq_rule[enable[3:0]][status[3:0]];
+    endfunction
+
 endpackage
diff --git a/tb/binner_tb.sv b/tb/binner_tb.sv
index a0813d0..28c2838 100644
--- a/tb/binner_tb.sv
+++ b/tb/binner_tb.sv
@@ -235,7 +235,7 @@ module binner_tb;
         logic [39:0] head_base;
         int pool_base;
         int pool_limit;
-        logic [2:0] irq_enable;
+        logic [3:0] irq_enable;
     } config_t;
 
     function automatic config_t standard_config();
@@ -245,7 +245,7 @@ module binner_tb;
         settings.head_base = 40'h56_7800_0000;
         settings.pool_base = 1;
         settings.pool_limit = 200000;
-        settings.irq_enable = 3'b001;
+        settings.irq_enable = 4'b0001;
         return settings;
     endfunction
 
@@ -356,7 +356,7 @@ module binner_tb;
         reg_write(REG_HEAD_BASE_HI, {24'h0, settings.head_base[39:32]});
         reg_write(REG_POOL_BASE, settings.pool_base);
         reg_write(REG_POOL_LIMIT, settings.pool_limit);
-        reg_write(REG_IRQ_ENABLE, {29'h0, settings.irq_enable});
+        reg_write(REG_IRQ_ENABLE, {28'h0, settings.irq_enable});
         reg_write(REG_CONTROL, 32'h1);
     endtask
 
@@ -598,11 +598,12 @@ module binner_tb;
         config_t settings = standard_config();
         logic [31:0] data;
         logic [31:0] pattern;
+        logic [31:0] irq_enables [5] = '{32'h7, 32'h8, 32'h0, 32'hF, 32'h8};
         int id;
         bit ok;
 
         // reset values, with head initialisation still running
-        expect_reg(REG_STATUS, 32'h200, 32'hFFFF_FFFF, "STATUS right after reset");
+        expect_reg(REG_STATUS, expected(CHECK_IN_INIT), '1, "STATUS right after reset");
         expect_reg(REG_CONTROL, 0, '1, "CONTROL reset value");
         expect_reg(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE reset value");
         for (int offset = 8'h10; offset <= 8'h2C; offset += 4)
@@ -612,9 +613,10 @@ module binner_tb;
         expect_reg(REG_BLOCK_COUNT, 0, '1, "BLOCK_COUNT reset value");
         expect_reg(REG_ERROR_ADDR_LO, 0, '1, "ERROR_ADDR_LO reset value");
         expect_reg(REG_ERROR_ADDR_HI, 0, '1, "ERROR_ADDR_HI reset value");
+        poll_init_end("first reset", 0, CHECK_INITIALISED);
         wait_for_init();
         repeat (8) @(posedge ctrl_clk);
-        expect_reg(REG_STATUS, 32'h0, '1, "STATUS after head initialisation");
+        expect_reg(REG_STATUS, expected(CHECK_INITIALISED), '1, "STATUS after head initialisation");
 
         // read-write fields, unused bits and aliases
         for (int round = 0; round < 3; round++) begin
@@ -622,7 +624,7 @@ module binner_tb;
             reg_write(REG_CONTROL, pattern);
             expect_reg(REG_CONTROL, pattern & 32'h1, '1, "CONTROL field");
             reg_write(REG_IRQ_ENABLE, pattern);
-            expect_reg(REG_IRQ_ENABLE, pattern & 32'h7, '1, "IRQ_ENABLE field");
+            expect_reg(REG_IRQ_ENABLE, pattern & expected(CHECK_IRQ_ENABLE_ONES), '1, "IRQ_ENABLE field");
             reg_write(REG_BLOCK_BASE_LO, pattern);
             expect_reg(REG_BLOCK_BASE_LO, pattern & 32'hFFFF_FE00, '1, "BLOCK_BASE_LO field");
             reg_write(REG_BLOCK_BASE_HI, pattern);
@@ -660,8 +662,23 @@ module binner_tb;
         expect_reg(REG_ERROR_ADDR_LO, 0, '1, "ERROR_ADDR_LO ignores writes");
         expect_reg(REG_ERROR_ADDR_HI, 0, '1, "ERROR_ADDR_HI ignores writes");
         expect_reg(REG_POOL_EXTEND, 0, '1, "POOL_EXTEND ignored while no frame runs");
-        if (u_host.irq_seen)
-            fail("irq high with no status bit set");
+        if (u_host.irq_seen !== irq_expected(expected(CHECK_INITIALISED), pattern))
+            fail($sformatf("irq %b with STATUS %h and IRQ_ENABLE %h", u_host.irq_seen, expected(CHECK_INITIALISED),
+                           pattern & expected(CHECK_IRQ_ENABLE_ONES)));
+
+        // irq from INIT_DONE and IRQ_ENABLE[3], and the clears of STATUS
+        foreach (irq_enables[index]) begin
+            reg_write(REG_IRQ_ENABLE, irq_enables[index]);
+            expect_irq(CHECK_INITIALISED, irq_enables[index], "IRQ_ENABLE written with INIT_DONE set");
+        end
+        reg_write(REG_STATUS, (32'h1 << STATUS_FRAME_DONE) | (32'h1 << STATUS_POOL_EMPTY) | (32'h1 << STATUS_WRITE_ERROR));
+        expect_reg(REG_STATUS, expected(CHECK_OTHERS_CLEARED), '1, "clear of the other sticky bits");
+        expect_irq(CHECK_OTHERS_CLEARED, irq_enables[4], "clear of the other sticky bits");
+        reg_write_strobed(REG_STATUS, 32'h1 << STATUS_INIT_DONE, 4'b0000, ok);
+        expect_reg(REG_STATUS, expected(CHECK_INITIALISED), '1, "clear of INIT_DONE with no strobes");
+        reg_write(REG_STATUS, 32'h1 << STATUS_INIT_DONE);
+        expect_reg(REG_STATUS, expected(CHECK_INIT_DONE_CLEARED), '1, "clear of INIT_DONE");
+        expect_irq(CHECK_INIT_DONE_CLEARED, irq_enables[4], "clear of INIT_DONE");
 
         // a frame with the interrupt off, then on
         u_host.random_timing = 1;
@@ -769,6 +786,287 @@ module binner_tb;
         $display("frame_end: irq rose %0d cycles after a frame's last response at the earliest", frame_done_gap);
     endtask
 
+    // INIT_DONE seen through irq. irq is a ctrl_clk register of STATUS and IRQ_ENABLE, so with
+    // IRQ_ENABLE[3] set it rises at the first ctrl_clk edge after INIT_DONE is set and falls at
+    // the first one after it is cleared. Edges are numbered as cycle counts them.
+    longint release_edge = -1;
+    longint write_edge = -1;
+    longint irq_rise_edge = -1;
+    longint irq_fall_edge = -1;
+    int ctrl_parity = 0;
+    logic rst_last = 1'b0;
+    logic awvalid_last = 1'b0;
+    logic irq_last = 1'b0;
+
+    always @(negedge clk) begin
+        if (ctrl_clk)
+            ctrl_parity = int'(cycle % 2);
+        if (!rst_last && rst_n)
+            release_edge = longint'(cycle);
+        if (!awvalid_last && s_axil_awvalid)
+            write_edge = longint'(cycle);
+        if (irq_last === 1'b0 && irq === 1'b1)
+            irq_rise_edge = longint'(cycle);
+        if (irq_last === 1'b1 && irq === 1'b0)
+            irq_fall_edge = longint'(cycle);
+        rst_last = rst_n;
+        awvalid_last = s_axil_awvalid;
+        irq_last = irq;
+    end
+
+    function automatic void forget_edges();
+        write_edge = -1;
+        irq_rise_edge = -1;
+        irq_fall_edge = -1;
+    endfunction
+
+    function automatic longint first_ctrl_edge(input longint from);
+        return from % 2 == ctrl_parity ? from : from + 1;
+    endfunction
+
+    // A core reset released the given clk edges after a ctrl_clk edge, returning at the release
+    task automatic core_reset_at_phase(input int phase);
+        @(posedge ctrl_clk);
+        repeat (phase) @(posedge clk);
+        rst_n <= 1'b0;
+        repeat (RESET_CYCLES) @(posedge clk);
+        rst_n <= 1'b1;
+    endtask
+
+    task automatic wait_until_edge(input longint edge_number);
+        while (longint'(cycle) < edge_number)
+            @(posedge clk);
+    endtask
+
+    // STATUS reads through head initialisation show it running, then ended, and never between
+    task automatic poll_init_end(input string label, input bit running_required, input checkpoint_t final_point);
+        logic [31:0] status;
+        bit running_seen = 0;
+        int count = 0;
+        do begin
+            reg_read(REG_STATUS, status);
+            if (status === expected(CHECK_IN_INIT))
+                running_seen = 1;
+            else if (status !== expected(final_point))
+                fail($sformatf("%s: STATUS reads %h in head initialisation, expected %h and then %h",
+                               label, status, expected(CHECK_IN_INIT), expected(final_point)));
+            count++;
+        end while (status[STATUS_INIT_BUSY] && count < 1000);
+        if (running_required && !running_seen)
+            fail($sformatf("%s: no STATUS read saw head initialisation running", label));
+        if (status !== expected(final_point))
+            fail($sformatf("%s: STATUS reads %h once head initialisation has ended, expected %h",
+                           label, status, expected(final_point)));
+    endtask
+
+    task automatic expect_irq(input checkpoint_t point, input logic [31:0] enable, input string text);
+        repeat (2) @(posedge ctrl_clk);
+        if (u_host.irq_seen !== irq_expected(expected(point), enable))
+            fail($sformatf("%s: irq %b with STATUS %h and IRQ_ENABLE %h", text, u_host.irq_seen, expected(point), enable));
+    endtask
+
+    // The irq rise after head initialisation leaves two edges for INIT_DONE's set in each
+    // phase of the release, and the two phases share one of them. A clear's first edge in
+    // the core is the edge before the irq fall, because its level starts at a ctrl_clk edge.
+    task automatic time_init_done(output longint set_after, output longint clear_after, output bit timed);
+        longint rise [2];
+        bit ok;
+        timed = 0;
+        for (int phase = 0; phase < 2; phase++) begin
+            forget_edges();
+            core_reset_at_phase(phase);
+            repeat (2) @(posedge clk);
+            wait_until_edge(release_edge + 2000);
+            rise[phase] = irq_rise_edge - release_edge;
+            if (irq_rise_edge < 0) begin
+                fail($sformatf("irq never rose after a core reset in phase %0d with IRQ_ENABLE[3] set", phase));
+                return;
+            end
+        end
+        if (rise[0] - 1 == rise[1] - 2) begin
+            set_after = rise[0] - 1;
+        end else if (rise[0] - 2 == rise[1] - 1) begin
+            set_after = rise[0] - 2;
+        end else begin
+            fail($sformatf("irq rose %0d and %0d edges after release in the two phases, no common edge for INIT_DONE's set",
+                           rise[0], rise[1]));
+            return;
+        end
+
+        forget_edges();
+        @(posedge ctrl_clk);
+        u_host.write(REG_STATUS, 32'h1 << STATUS_INIT_DONE, 4'hF, ok);
+        repeat (4) @(posedge ctrl_clk);
+        clear_after = irq_fall_edge - 1 - write_edge;
+        if (!ok || irq_fall_edge < 0 || write_edge < 0) begin
+            fail("irq did not fall after a clear of INIT_DONE");
+            return;
+        end
+        timed = 1;
+        $display("resets: INIT_DONE set %0d edges after a core reset's release, a clear acts %0d edges after its write starts",
+                 set_after, clear_after);
+    endtask
+
+    // One core reset a read, the reads stepping over the end of head initialisation edge by edge.
+    // A read takes STATUS in one cycle, so no read may find INIT_BUSY and INIT_DONE both set or both clear.
+    task automatic sweep_status_reads(input longint set_after);
+        int running = 0;
+        int ended = 0;
+        for (int phase = 0; phase < 2; phase++) begin
+            for (int step = -5; step <= 1; step++) begin
+                logic [31:0] status;
+                bit ok;
+                core_reset_at_phase(phase);
+                repeat (int'(set_after / 2) + step) @(posedge ctrl_clk);
+                u_host.read(REG_STATUS, status, ok);
+                if (ok && status === expected(CHECK_IN_INIT))
+                    running++;
+                else if (ok && status === expected(CHECK_INITIALISED))
+                    ended++;
+                else
+                    fail($sformatf("STATUS reads %h (complete %b) at the end of head initialisation (phase %0d, step %0d), expected %h or %h",
+                                   status, ok, phase, step, expected(CHECK_IN_INIT), expected(CHECK_INITIALISED)));
+                wait_until_edge(release_edge + set_after + 8);
+            end
+        end
+        $display("resets: STATUS reads over the end of head initialisation: %0d running, %0d ended", running, ended);
+        if (running == 0 || ended == 0)
+            fail("the STATUS reads did not step over the end of head initialisation");
+    endtask
+
+    // One core reset a clear of INIT_DONE, the clears stepping over INIT_DONE's set edge by edge.
+    // Each is judged by the model's rule for its offset, and irq must rise and fall where the
+    // set and clear edges put it, so every offset is confirmed by the port.
+    task automatic sweep_init_done_clears(input longint set_after, input longint clear_after);
+        int met [int];
+        int low = 1000;
+        int high = -1000;
+        for (int phase = 0; phase < 2; phase++) begin
+            for (int step = -2; step <= 3; step++) begin
+                logic [31:0] status;
+                longint set_edge;
+                longint clear_edge;
+                longint rise_edge;
+                longint fall_edge;
+                bit kept;
+                bit ok;
+                int offset;
+                core_reset_at_phase(phase);
+                repeat (4) @(posedge ctrl_clk);
+                forget_edges();
+                repeat (int'((set_after - clear_after) / 2) + step - 4) @(posedge ctrl_clk);
+                u_host.write(REG_STATUS, 32'h1 << STATUS_INIT_DONE, 4'hF, ok);
+                set_edge = release_edge + set_after;
+                clear_edge = write_edge + clear_after;
+                wait_until_edge(set_edge > clear_edge ? set_edge + 8 : clear_edge + 8);
+                reg_read(REG_STATUS, status);
+                offset = int'(clear_edge - set_edge);
+                met[offset] = met.exists(offset) ? met[offset] + 1 : 1;
+                low = offset < low ? offset : low;
+                high = offset > high ? offset : high;
+                if (!meeting_rule.exists(offset)) begin
+                    fail($sformatf("a clear %0d edges from INIT_DONE's set lies outside the model's rule", offset));
+                    continue;
+                end
+                kept = meeting_rule[offset];
+                if (!ok || status !== (kept ? expected(CHECK_INITIALISED) : expected(CHECK_INIT_DONE_CLEARED)))
+                    fail($sformatf("STATUS reads %h after a clear of INIT_DONE (complete %b) %0d edges after its set, expected INIT_DONE %b",
+                                   status, ok, offset, kept));
+                rise_edge = first_ctrl_edge(set_edge + 1);
+                fall_edge = first_ctrl_edge(clear_edge + 1);
+                if (!kept && rise_edge > clear_edge)
+                    rise_edge = -1;
+                if (kept || rise_edge < 0)
+                    fall_edge = -1;
+                if (irq_rise_edge != rise_edge || irq_fall_edge != fall_edge)
+                    fail($sformatf("irq rose at edge %0d and fell at %0d around a clear %0d edges after INIT_DONE's set, expected %0d and %0d",
+                                   irq_rise_edge, irq_fall_edge, offset, rise_edge, fall_edge));
+            end
+        end
+        $display("resets: clears of INIT_DONE from %0d to %0d edges after its set, %0d in the same edge, %0d one edge before",
+                 low, high, met.exists(0) ? met[0] : 0, met.exists(-1) ? met[-1] : 0);
+        if (!met.exists(0))
+            fail("no clear of INIT_DONE met its set in the clear's first cycle");
+        if (!met.exists(-1))
+            fail("no clear of INIT_DONE met its set in the clear's second cycle");
+    endtask
+
+    // INIT_DONE through a core reset and a control reset alone, each in mid-traffic with an
+    // access in the first cycle after release, then the end of head initialisation swept
+    task automatic init_done_resets(input config_t settings);
+        logic [31:0] data;
+        longint set_after;
+        longint clear_after;
+        int id;
+        bit timed;
+        bit read_ok;
+        bit write_ok;
+
+        settings.irq_enable = 4'b1000;
+        load_registers(settings);
+        expect_reg(REG_STATUS, expected(CHECK_INITIALISED), '1, "INIT_DONE before a core reset in mid-traffic");
+        expect_irq(CHECK_INITIALISED, settings.irq_enable, "INIT_DONE before a core reset in mid-traffic");
+
+        // core reset alone, a STATUS read and a clear of INIT_DONE in the first cycle after release
+        id = start_run(0, settings);
+        fork
+            send_quietly(id);
+            begin
+                wait_writes(id, 300);
+                core_reset_at_phase(1);
+                fork
+                    u_host.read(REG_STATUS, data, read_ok);
+                    u_host.write(REG_STATUS, 32'h1 << STATUS_INIT_DONE, 4'hF, write_ok);
+                join
+                if (!read_ok || !write_ok || data !== expected(CHECK_IN_INIT))
+                    fail($sformatf("first STATUS read and clear after a core reset in mid-traffic: %h (complete %b %b), expected %h",
+                                   data, read_ok, write_ok, expected(CHECK_IN_INIT)));
+            end
+        join
+        abandon_after_core_reset();
+        expect_irq(CHECK_IN_INIT, settings.irq_enable, "head initialisation after a core reset in mid-traffic");
+        poll_init_end("core reset in mid-traffic", 1, CHECK_CLEARED_IN_RESET);
+        expect_irq(CHECK_CLEARED_IN_RESET, settings.irq_enable, "end of head initialisation after a core reset in mid-traffic");
+        run_frame(1, settings, id);
+        expect_reg(REG_STATUS, expected(CHECK_INITIALISED), '1, "INIT_DONE after the frame that follows a core reset");
+
+        // control reset alone, a STATUS read in the first cycle after release
+        id = start_run(1, settings);
+        fork
+            send(id);
+            begin
+                wait_writes(id, 200);
+                control_reset(RESET_CYCLES);
+                u_host.read(REG_STATUS, data, read_ok);
+                if (!read_ok || data !== expected(CHECK_CONTROL_RESET))
+                    fail($sformatf("first STATUS read after a control reset in mid-traffic: %h (complete %b), expected %h",
+                                   data, read_ok, expected(CHECK_CONTROL_RESET)));
+                expect_reg(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE after a control reset with INIT_DONE set");
+                expect_irq(CHECK_CONTROL_RESET, 0, "control reset with INIT_DONE set");
+            end
+        join
+        wait_complete(id, FRAME_TIMEOUT);
+        repeat (20) @(posedge ctrl_clk);
+        expect_reg(REG_STATUS, expected(CHECK_FRAME_DONE), '1, "STATUS after a frame through a control reset");
+
+        // control reset alone while idle, IRQ_ENABLE written in the first cycle after release
+        control_reset(RESET_CYCLES);
+        u_host.write(REG_IRQ_ENABLE, 32'h1 << STATUS_INIT_DONE, 4'hF, write_ok);
+        reg_read(REG_IRQ_ENABLE, data);
+        if (!write_ok || data !== ((32'h1 << STATUS_INIT_DONE) & expected(CHECK_IRQ_ENABLE_ONES)))
+            fail($sformatf("IRQ_ENABLE written in the first cycle after a control reset: %h (complete %b)", data, write_ok));
+        expect_irq(CHECK_FRAME_DONE, 32'h1 << STATUS_INIT_DONE, "INIT_DONE kept through two control resets");
+        reg_write(REG_STATUS, 32'h1 << STATUS_FRAME_DONE);
+        load_registers(settings);
+
+        // the end of head initialisation, swept by reads and by clears
+        time_init_done(set_after, clear_after, timed);
+        if (!timed)
+            return;
+        sweep_status_reads(set_after);
+        sweep_init_done_clears(set_after, clear_after);
+    endtask
+
     // A core reset in mid-traffic, then a frame on the same pool with the same tiles
     task automatic core_reset_mid_frame(input config_t settings, input int writes);
         int id = start_run(0, settings);
@@ -804,7 +1102,7 @@ module binner_tb;
         fork
             send(id);
             begin
-                expect_reg(REG_STATUS, 32'h200, 32'h307, "STATUS during head initialisation after a core reset");
+                expect_reg(REG_STATUS, expected(CHECK_IN_INIT), 32'h30F, "STATUS during head initialisation after a core reset");
                 expect_reg(REG_CONTROL, 32'h1, '1, "ENABLE kept through a core reset");
                 expect_reg(REG_BLOCK_BASE_LO, settings.block_base[31:0], '1, "BLOCK_BASE kept through a core reset");
                 expect_reg(REG_POOL_NEXT, 0, '1, "POOL_NEXT after a core reset");
@@ -831,7 +1129,7 @@ module binner_tb;
         join
         wait_complete(id, FRAME_TIMEOUT);
         repeat (20) @(posedge ctrl_clk);
-        expect_reg(REG_STATUS, 32'h001, 32'h307, "FRAME_DONE kept through a control reset");
+        expect_reg(REG_STATUS, expected(CHECK_FRAME_DONE), 32'h30F, "FRAME_DONE and INIT_DONE kept through a control reset");
         reg_write(REG_STATUS, 32'h1);
         id = start_run(1, settings);
         u_source.queue_run(id);
@@ -891,7 +1189,7 @@ module binner_tb;
                     reg_read_checked(REG_STATUS, data, ok);
                     if (!ok)
                         fail("STATUS read cut by a core reset");
-                    if (data & ~32'h0000_0300)
+                    if (data & ~(expected(CHECK_IN_INIT) | expected(CHECK_FRAME_RUNNING)))
                         fail($sformatf("STATUS %h read across a core reset", data));
                 end
                 begin
@@ -909,6 +1207,8 @@ module binner_tb;
         end
         wait_complete(id, FRAME_TIMEOUT);
         collect_frame_done(id);
+
+        init_done_resets(settings);
     endtask
 
     task automatic core_reset_mid_frame_both(input config_t settings, input int writes);
@@ -1282,12 +1582,18 @@ module binner_tb;
 
     initial begin
         string name;
+        string cases;
         if (!$value$plusargs("test=%s", name))
             name = "workload";
+        // The case files of the patched copy, which the model of release 1.2 writes
+        if (!$value$plusargs("cases=%s", cases))
+            cases = "tests/cases/";
         test_name = name;
         rst_n = 1'b0;
         ctrl_rst_n = 1'b0;
-        if (!load_case({"tests/cases/", name, ".hex"}, `TILES_PER_SLICE))
+        if (!load_case({cases, name, ".hex"}, `TILES_PER_SLICE))
+            finish_run();
+        if (!load_status_rule({cases, "status.hex"}))
             finish_run();
 
         // Both resets together at their minimum lengths, as at power-up
