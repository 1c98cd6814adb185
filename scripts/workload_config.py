#!/usr/bin/env python3
"""Writes a sign-off configuration that runs the power and IR checks on the sustained workload."""
import argparse
import sys
from pathlib import Path

# The locked limits name the power virus as the power run. This configuration repeats them with the workload's
# run instead, for the power and IR checks alone, so that both figures come from the same layout and sources.


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="signoff/spinet_fft.toml")
    parser.add_argument("--limits", default="signoff/spinet_fft.limits.toml")
    parser.add_argument("--run", default="test=workload")
    parser.add_argument("output")
    args = parser.parse_args()

    limits = Path(args.limits).read_text()
    config = Path(args.config).read_text()
    virus = 'workload = "test=virus"'
    if virus not in limits or "# THROUGHPUT" not in limits:
        sys.exit(f"workload config: {args.limits} has no power virus run or no THROUGHPUT section")
    limits = limits.replace(virus, f'workload = "{args.run}"')
    limits = limits[:limits.index("# THROUGHPUT")]

    include = f'include = "{args.limits}"\n'
    if include not in config or "[power]\n" not in config or "# STRUCTURE" not in config:
        sys.exit(f"workload config: {args.config} lacks its include, [power] table or STRUCTURE section")
    config = config.replace(include, "")
    config = config.replace("[power]\n", "", 1)
    start = config.index("sources.VDD")
    end = config.index("# STRUCTURE")
    sources = config[start:end]
    config = config[:start] + config[end:]

    macro = "macro_mw.fakeram7_2048x39 = 3.0"
    if macro not in limits:
        sys.exit(f"workload config: {args.limits} has no SRAM power figure")
    limits = limits.replace(macro, macro + "\n" + sources.rstrip() + "\n", 1)

    lines = config.split("\n")
    top = [line for line in lines if line.startswith("design =")]
    rest = [line for line in lines if not line.startswith("design =")]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(top) + "\n" + limits + "\n" + "\n".join(rest))


if __name__ == "__main__":
    main()
