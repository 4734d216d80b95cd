--- a/eco/route.tcl
+++ b/eco/route.tcl
@@ -145,6 +145,49 @@
     return $moved
 }
 
+# release nets on late release paths that new cells read: repair may not buffer them, since a buffer there
+# would carry the release's own loads behind it (eco-15's late path)
+set tight_limit [setting ECO_TIGHT_SLACK 1.0]
+set tight_nets {}
+set stream [open [setting ECO_RELEASE_SLACK $eco_dir/release_slack.txt]]
+while {[gets $stream line] >= 0} {
+    if {[string match "#*" $line] || [llength $line] != 2} {
+        continue
+    }
+    lassign $line name slack
+    if {$slack < $tight_limit} {
+        dict set tight_nets $name 1
+    }
+}
+close $stream
+set guarded {}
+foreach net [$block getNets] {
+    set name [string map {\\[ [ \\] ]} [$net getName]]
+    if {![dict exists $tight_nets $name] || [$net getSigType] in {POWER GROUND CLOCK}} {
+        continue
+    }
+    set new_load 0
+    set release_pin 0
+    foreach iterm [$net getITerms] {
+        set cell [[$iterm getInst] getName]
+        if {[dict exists $release $cell]} {
+            set release_pin 1
+        } elseif {[$iterm isInputSignal]} {
+            set new_load 1
+        }
+    }
+    if {$new_load && $release_pin} {
+        lappend guarded $net
+    }
+}
+puts "eco: [llength $guarded] release nets under $tight_limit ns that new cells read are not buffered"
+proc guard_nets {on} {
+    global guarded
+    foreach net $guarded {
+        if {$on} { $net setDoNotTouch 1 } else { $net setDoNotTouch 0 }
+    }
+}
+
 set setup_margin [setting ECO_SETUP_MARGIN $setup_margin]
 set hold_margin [setting ECO_HOLD_MARGIN $hold_margin]
 set sram_pins {}
@@ -201,12 +244,14 @@
 set_opt_config -area_per_period 30
 record_layout
 hold_release 1
+guard_nets 1
 global_route -start_incremental
 set_clock_uncertainty -setup [expr {0.25 + $estimate_gap}] [get_pins $fed]
 repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_cell_moves -skip_placing_again
 unset_clock_uncertainty -setup [get_pins $fed]
 count_moved "setup repair"
 hold_release 0
+guard_nets 0
 place_changed_cells
 count_moved "placement"
 puts "eco: wires of [destroy_changed_wires] changed nets removed"
@@ -225,6 +270,7 @@
 # second round: design rules, setup and hold on each corner's extracted wires
 record_layout
 hold_release 1
+guard_nets 1
 global_route -start_incremental
 repair_design -slew_margin 20 -cap_margin 20
 # on extracted wires, setup repair changes a few cells at a time and takes back each step that would size a
@@ -235,6 +281,7 @@
 unset_clock_uncertainty -hold [get_pins $sram_pins]
 count_moved "repair on extracted wires"
 hold_release 0
+guard_nets 0
 place_changed_cells
 count_moved "placement"
 puts "eco: wires of [destroy_changed_wires] changed nets removed"
