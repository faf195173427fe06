import os
import sys

build = os.environ["FLOW_BUILD"]

# Every net that is still routed in the patch's database is held: its wiring is written
# again as FIXED, which the detailed router neither rips up nor moves, while its own
# checks, corner spacing among them, still apply between those wires and the new ones.
# The patch's nets and those of the pins named by an earlier try have lost their wires,
# so they are the only nets left to the router.
held = []
with open(f"{build}/eco_start.def") as source, open(f"{build}/eco_held.def", "w") as target:
    for line in source:
        if line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS")):
            target.write(line)
        if line.startswith("NETS "):
            break
    else:
        sys.exit("eco_hold_nets: no NETS section in eco_start.def")

    entries = []
    entry = []
    for line in source:
        if line.startswith("END NETS"):
            break
        entry.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(entry)
            entry = []
            if "+ ROUTED" not in text:
                continue
            name = text.split()[1]
            wiring = text[text.index("+ ROUTED"):]
            if "+ " in wiring[len("+ ROUTED"):]:
                sys.exit(f"eco_hold_nets: {name} has an attribute after its wiring")
            entries.append(f"- {name} {wiring.replace('+ ROUTED', '+ FIXED', 1)}")
            held.append(name)
    else:
        sys.exit("eco_hold_nets: eco_start.def ends inside NETS")

    target.write(f"NETS {len(entries)} ;\n")
    target.writelines(entries)
    target.write("END NETS\nEND DESIGN\n")

with open(f"{build}/eco_held.txt", "w") as names:
    names.write("\n".join(held) + "\n")
print(f"eco_hold_nets: {len(held)} nets held as fixed wiring")
