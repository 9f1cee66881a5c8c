diff --git a/scripts/eco_patch.py b/scripts/eco_patch.py
index bef07a8..cc55beb 100644
--- a/scripts/eco_patch.py
+++ b/scripts/eco_patch.py
@@ -656,7 +656,8 @@ class Miter:
                     self.trees[key] = function_tree(cell.function[pin])
                 memo[(id(design), pin_net)] = tseitin(self.trees[key])
 
-    def miter(self, new_design, new_net, base_design, base_net):
+    def miter(self, new_design, new_net, base_design, base_net, inverted=False):
+        """Clauses that are satisfiable where the two nets differ, or, with inverted, where they are equal."""
         clauses = []
         variables = [0, {}]
         memo = {}
@@ -664,6 +665,8 @@ class Miter:
         right = self.encode(base_design, base_net, clauses, variables, memo) if left is not None else None
         if left is None or right is None:
             return None
+        if inverted:
+            right = -right
         clauses.append([left, right])
         clauses.append([-left, -right])
         return clauses, variables
@@ -683,9 +686,10 @@ class Miter:
         literals = {int(token) for line in lines[1:] for token in line.split() if token.lstrip("-").isdigit()}
         return answer, literals
 
-    def equal(self, new_design, new_net, base_design, base_net):
-        """True where proved equal, False where a difference exists, None where the proof gives no answer."""
-        built = self.miter(new_design, new_net, base_design, base_net)
+    def equal(self, new_design, new_net, base_design, base_net, inverted=False):
+        """True where proved equal (with inverted, equal to the base net's complement), False where a difference
+        exists, None where the proof gives no answer."""
+        built = self.miter(new_design, new_net, base_design, base_net, inverted)
         answer = self.solve(built[0], built[1][0], False)[0] if built else None
         if answer == "unsat":
             self.proofs += 1
@@ -729,6 +733,13 @@ class Patch:
         self.resolved = {}
         self.forbidden = set()
         self.suspect = set()
+        # The inverter that a match of the complement takes, as (cell, input pin, output pin), where the library
+        # has it.
+        library = new.library
+        cell = library.get("INVx1_ASAP7_75t_L")
+        self.inverter = None
+        if cell is not None and cell.inputs() == ["A"] and cell.function.get("Y", "").replace(" ", "") in ("!A", "(!A)"):
+            self.inverter = ("INVx1_ASAP7_75t_L", "A", "Y")
         self.miter = None
         self.proved = {}
         self.index_signatures()
@@ -753,19 +764,24 @@ class Patch:
         return bool(driver) and driver[0] in design.netlist.cells and \
             design.netlist.cells[driver[0]][0].startswith(("TIEHI", "TIELO"))
 
-    def match(self, net, anchor=None):
-        """The base net that serves for a net of the new netlist, or None."""
+    def match(self, net, anchor=None, inverted=False):
+        """The base net that serves for a net of the new netlist, or None. With inverted, the base net whose
+        complement serves, which is taken only where the solver proves it."""
         if net in self.suspect:
             return None
-        value = self.new_values[net]
+        if inverted and self.miter is None:
+            return None
+        value = self.new_values[net] ^ (self.mask if inverted else 0)
         candidates = [candidate for candidate in self.by_signature.get(value, []) if candidate not in self.forbidden]
-        ones = bin(value).count("1")
+        ones = value.bit_count()
         if value in (0, self.mask):
             if not self.constant_cell(self.new, net):
                 return None
             candidates = [candidate for candidate in candidates if self.constant_cell(self.base, candidate)]
-        elif min(ones, self.width - ones) < self.width >> 9 and self.new.driver[net][0] in self.new.gates:
-            # A gate output that the patterns seldom move is copied, since an equal signature says little.
+        elif min(ones, self.width - ones) < self.width >> 9 and self.new.driver[net][0] in self.new.gates \
+                and self.miter is None:
+            # A gate output that the patterns seldom move is copied, since an equal signature says little,
+            # unless the solver is there to prove the match.
             return None
         if not candidates:
             return None
@@ -781,13 +797,13 @@ class Patch:
         # Equal signatures are a hint, and each match that the patch uses is proved, the cheapest first.
         for candidate in sorted(candidates, key=cost)[:4]:
             key = self.new.source_key.get(net)
-            if key is not None and self.base.source_key.get(candidate) == key:
+            if not inverted and key is not None and self.base.source_key.get(candidate) == key:
                 return candidate
             if self.miter is None:
                 return candidate
-            if (net, candidate) not in self.proved:
-                self.proved[(net, candidate)] = self.miter.equal(self.new, net, self.base, candidate)
-            if self.proved[(net, candidate)]:
+            if (net, candidate, inverted) not in self.proved:
+                self.proved[(net, candidate, inverted)] = self.miter.equal(self.new, net, self.base, candidate, inverted)
+            if self.proved[(net, candidate, inverted)]:
                 return candidate
         return None
 
@@ -799,6 +815,18 @@ class Patch:
         if found is not None:
             self.resolved[net] = found
             return found
+        # A base net with the complement of the function takes one inverter in place of a copied cone.
+        found = self.match(net, anchor, inverted=True) if self.inverter else None
+        if found is not None:
+            copy = self.prefix + "net_inv_" + re.sub(r"[^A-Za-z0-9_]", "_", found).strip("_")
+            if copy not in self.nets:
+                name = self.prefix + "inv_" + re.sub(r"[^A-Za-z0-9_]", "_", found).strip("_")
+                self.cells.append((name, self.inverter[0]))
+                self.nets.append(copy)
+                self.connections.append((name, self.inverter[1], found))
+                self.connections.append((name, self.inverter[2], copy))
+            self.resolved[net] = copy
+            return copy
         driver = self.new.driver.get(net)
         if driver is None or driver[0] not in self.new.gates:
             raise SystemExit(f"eco_patch: net {net} of the new netlist has no match in the base and no gate to copy")
@@ -886,7 +914,7 @@ def build_patch(base, new, library, signatures, arguments, locations, forced, mi
         nearest = []
         for x in old_logic:
             if base_unmatched(x):
-                nearest += sorted((bin(base_values[x] ^ new_values[y]).count("1"), x, y) for y in candidates)[:3]
+                nearest += sorted(((base_values[x] ^ new_values[y]).bit_count(), x, y) for y in candidates)[:3]
         best = None
         for distance, x, y in sorted(nearest)[:1200]:
             behind = {output for instance in base.fanout_gates([x]) for output, _ in base.gates[instance][1]}
@@ -1033,6 +1061,8 @@ def main():
     if arguments.rebuild:
         with open(arguments.rebuild) as handle:
             names = {line.strip() for line in handle if line.strip()}
+        # The equivalence check names a cell whose input differs as "<instance> input": every data pin of it.
+        names = {name[:-len(" input")] if name.endswith(" input") else name for name in names}
         forced = {key for key in new.sinks if key in base.sinks and key[-1] not in CLOCK_PINS
                   and (key[1] in names or " ".join(key[1:]) in names)}
         unknown = names - {key[1] for key in forced} - {" ".join(key[1:]) for key in forced}
@@ -1128,8 +1158,11 @@ def main():
     with open(arguments.report, "w") as handle:
         handle.write("\n".join(report) + "\n")
     print("\n".join(line for line in report if not line.startswith("  ")))
+    # Sinks that the fresh patterns find different are left to the equivalence check of the round, which
+    # names them for the next round's rebuild; the patch is not taken until that check passes.
     if mismatches:
-        sys.exit(f"eco_patch: {len(mismatches)} sinks of the patched base differ from the new netlist")
+        print(f"eco_patch: {len(mismatches)} sinks of the patched base differ from the new netlist on fresh patterns; "
+              "the equivalence check decides")
 
 
 if __name__ == "__main__":
