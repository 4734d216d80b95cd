diff --git a/eco/cones.py b/eco/cones.py
index 268aec2..d177c39 100644
--- a/eco/cones.py
+++ b/eco/cones.py
@@ -384,6 +384,11 @@ def main():
     parser.add_argument("--report", required=True)
     parser.add_argument("--frozen", help="TOML part of the frozen table: the names that the ECO may change")
     parser.add_argument("--added", nargs="*", default=[], help="patterns of the cells that the ECO adds")
+    parser.add_argument("--tight", help="setup slack of the layout's nets, a net and its slack in ns a line")
+    parser.add_argument("--tight-slack", type=float, default=0.0,
+                        help="a copy does not stop at a layout net listed in --tight with less slack than this")
+    parser.add_argument("--tight-depth", type=int, default=1,
+                        help="how many such nets a copy goes through on its way back before it stops at any")
     parser.add_argument("--netlist-out",
                         help="the layout's netlist with the edits applied, new registers clocked from the port")
     args = parser.parse_args()
@@ -550,29 +555,48 @@ def main():
             if cell not in library.sequential and cell not in macros:
                 stack.extend(n for p, n in layout.pins[load].items() if p in library.outputs[cell])
 
-    def layout_partner(net):
+    # a new load on a layout net of a late path slows that path, and repair would then buffer the layout's
+    # own loads behind it, so the copy goes on through the gates of such a net to the next net that has room
+    # (or to a register, port or macro, which it always reads)
+    tight = set()
+    if args.tight:
+        with open(args.tight) as stream:
+            for line in stream:
+                if line.startswith("#") or not line.strip():
+                    continue
+                net, slack = line.split()
+                if float(slack) < args.tight_slack:
+                    tight.add(net)
+
+    def layout_partner(net, depth=None):
         found = [other for other in layout_partners.get(net, ()) if other not in tainted]
-        return found[0] if found else None
+        if depth is not None and depth < args.tight_depth and any(other in tight for other in found):
+            return None, depth + 1
+        return (found[0] if found else None), depth
+
+    passed_tight = set()
 
     def layout_net(root_net):
         """The layout net of a patched net, with the gates of its cone created where needed."""
-        stack = [(root_net, False)]
+        stack = [(root_net, False, 0)]
         while stack:
-            net, expanded = stack.pop()
+            net, expanded, depth = stack.pop()
             if net in copied:
                 continue
             if patched_values.leaf(net) is not None:
                 copied[net] = layout_leaf(net)
                 continue
-            partner = layout_partner(net)
+            partner, inner = layout_partner(net, depth) if not expanded else (None, depth)
             if partner is not None:
                 copied[net] = partner
                 continue
+            if inner != depth:
+                passed_tight.add(net)
             instance, pin = patched.drivers[net]
             inputs = sorted((p, n) for p, n in patched.pins[instance].items() if p != pin)
             if not expanded:
-                stack.append((net, True))
-                stack.extend((n, False) for _, n in inputs if n not in copied)
+                stack.append((net, True, inner))
+                stack.extend((n, False, inner) for _, n in inputs if n not in copied)
                 continue
             cell_name = f"{args.prefix}cell_{len(cells) + 1}"
             net_name = f"{args.prefix}net_{len(cells) + 1}"
@@ -710,6 +734,10 @@ def main():
     touched = {net for _, _, net in connections if not net.startswith(args.prefix)} | set(cut)
     touched |= {net for name in removed_cells for net in layout.pins[name].values()}
     report.write(f"layout nets that gain or lose a pin: {len(touched)}, new nets {len(nets)}\n")
+    if args.tight:
+        passed = sorted({other for net in passed_tight for other in layout_partners.get(net, ()) if other in tight})
+        report.write(f"layout nets with setup slack below {args.tight_slack} ns that a copy went through: "
+                     f"{len(passed)}: {' '.join(passed)}\n")
     report.write(f"new registers {len(registers)}, copied gates {len(cells)}, "
                  f"inputs rewired {len(rewires)}, layout gates left driving nothing {len(removed_cells)}\n")
     by_master = defaultdict(int)
