--- a/eco/edit.tcl
+++ b/eco/edit.tcl
@@ -105,6 +105,60 @@
     [find_iterm [find_inst $name] $pin] connect [find_net $net]
 }
 
+# new loads on release nets of late release paths go behind a buffer of their own beside the net's driver,
+# so that the release's loads stay on the driver as they are and the net carries one new pin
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
+set new_cells {}
+foreach inst $created {
+    dict set new_cells $inst 1
+}
+set taps 0
+set tap_master [find_master sg13g2_buf_2]
+foreach net [$block getNets] {
+    set name [string map {\\[ [ \\] ]} [$net getName]]
+    if {![dict exists $tight_nets $name] || [$net getSigType] in {POWER GROUND CLOCK}} {
+        continue
+    }
+    set driver ""
+    set new_loads {}
+    foreach iterm [$net getITerms] {
+        if {[$iterm isOutputSignal]} {
+            set driver [$iterm getInst]
+        } elseif {[$iterm isInputSignal] && [dict exists $new_cells [$iterm getInst]]} {
+            lappend new_loads $iterm
+        }
+    }
+    if {$driver eq "" || [dict exists $new_cells $driver] || [llength $new_loads] == 0} {
+        continue
+    }
+    incr taps
+    set tap [odb::dbInst_create $block $tap_master eco_tap_$taps]
+    set tap_net [odb::dbNet_create $block eco_tap_net_$taps]
+    [$tap findITerm A] connect $net
+    [$tap findITerm X] connect $tap_net
+    foreach iterm $new_loads {
+        $iterm disconnect
+        $iterm connect $tap_net
+    }
+    lassign [$driver getLocation] x y
+    $tap setLocation $x $y
+    $tap setPlacementStatus PLACED
+    lappend created $tap
+}
+puts "eco: $taps release nets under $tight_limit ns give their new loads a buffer of their own"
+
 # changed register inputs onto the new cones
 set cut_nets {}
 foreach entry $eco_rewires {
