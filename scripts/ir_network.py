#!/usr/bin/env python3
"""Writes a rail's resistor network, as the drop run of a sign-off run saw it, for scripts/ir_split.py."""

import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

SCRIPT = """read_db {odb}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet {net}]
foreach {{layer ohms}} {{{ohms}}} {{
    [$tech findLayer $layer] setResistance $ohms
}}
foreach other [$block getNets] {{
    if {{[$other getSigType] eq "POWER"}} {{
        set_pdnsim_net_voltage -net [$other getName] -voltage {supply}
    }}
    if {{[$other getSigType] eq "GROUND"}} {{
        set_pdnsim_net_voltage -net [$other getName] -voltage 0
    }}
}}

# FEED POINTS
# The rail's pins become plain straps, and a square of 1.6 um at each feed point becomes its only pin.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {{
    foreach pin [$port getBPins] {{
        foreach box [$pin getBoxes] {{
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }}
        odb::dbBPin_destroy $pin
    }}
}}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach {{layer x y}} {{{sources}}} {{
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {{$x - 800}}] [expr {{$y - 800}}] [expr {{$x + 800}}] [expr {{$y + 800}}]
}}
$pin setPlacementStatus FIRM

# The writer stops at the sinks, which are not needed, once the resistors are out.
catch {{write_pg_spice -net {net} {spice}}} message
puts "network: $message"
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--block", default="signoff/block.toml", help="configuration that holds the feed points")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--out", required=True, help="network file to write")
    args = parser.parse_args()

    run = Path(args.run).resolve()
    # Layer and via resistances as the run's drop check set them
    drop_script = (run / "ir" / f"{args.net}.tcl").read_text()
    found = re.search(r'^set ::so::ohms \[list ((?:"[^"]*" ?)+)\]$', drop_script, re.MULTILINE)
    if not found:
        sys.exit(f"ir network: no layer resistances in {run / 'ir' / f'{args.net}.tcl'}")
    ohms = " ".join(re.findall(r'"([^"]*)"', found.group(1)))
    sources = tomllib.loads(Path(args.block).read_text())["power"]["sources"][args.net]
    points = " ".join(f"{layer} {round(x * 1000)} {round(y * 1000)}" for layer, x, y in sources)
    out = Path(args.out).resolve()
    script = out.with_suffix(".tcl")
    script.write_text(SCRIPT.format(odb=run / "layout" / "final.odb", net=args.net, ohms=ohms, supply=args.supply,
                                    sources=points, spice=out))
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True)
    (out.with_suffix(".log")).write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not out.is_file() or "* Resistive network" not in out.read_text()[:200]:
        sys.exit(f"ir network: no network written for {args.net}; see {out.with_suffix('.log')}")
    print(f"wrote {out}")


if __name__ == "__main__":
    main()
