#!/usr/bin/env python3
# ============================================================================
# long_formal.py   Survivor 104 setups on the version 4 sources
# ============================================================================

import argparse
import pathlib
import re
import shutil

import lp_formal

FORMAL = pathlib.Path(__file__).resolve().parent
SCOPES = FORMAL / "scopes_lp_v4.v"

# Version 4 draws release 2.2's survivor 103 as 104, with the same mutation
# and the same five setups. Only the groups change. Version 4 widens the
# dump word count and CODE_LEN and adds CODE_PHASE_HI and SIGN_PATTERN,
# which the groups of scopes_lp.v would cut or leave open.
SETUPS = {name.replace("survivor103", "survivor104"): setup
          for name, setup in lp_formal.SETUPS.items() if name.startswith("survivor103")}


def scope_ports(scope):
    text = SCOPES.read_text()
    body = re.search(rf"module {scope} \((.*?)\);", text, re.S).group(1)
    ports = []
    for direction, width, port in re.findall(r"(input|output)\s+wire\s+(\[\d+:0\])?\s*(\w+)", body):
        bits = int(re.match(r"\[(\d+)", width).group(1)) + 1 if width else 1
        ports.append((direction, bits, port))
    return ports


# The harness writer of lp_formal.py looks the ports up through this name
lp_formal.scope_ports = scope_ports


def write_miter(name, setup, rtl, work):
    original = lp_formal.write_sources(rtl, setup, work, "original")
    mutant = lp_formal.write_sources(rtl, setup, work, "mutant", lp_formal.MUTATIONS[setup["mutant"]])
    for path in mutant:
        path = pathlib.Path(path)
        path.write_text(lp_formal.rename_modules(path.read_text()))
    scopes = work / "mutant" / SCOPES.name
    scopes.write_text(lp_formal.rename_modules(SCOPES.read_text()))
    lp_formal.write_miter_harness(setup, work)

    script = [
        f"read_verilog -formal {FORMAL / 'cells.v'}",
        "read_slang --top formal_pair --top sqm_reset_sync "
        + " ".join(original + mutant + [str(SCOPES), str(scopes), str(work / "pair.sv")]),
        f"read_verilog -formal {work / 'harness.v'}",
        "hierarchy -top formal_miter",
        "proc",
        "flatten",
        "delete t:$print t:$scopeinfo",
        "chformal -lower",
        "opt_clean",
        f"write_rtlil {work / 'flat.il'}",
    ]
    lp_formal.run_yosys(name, work, script)
    return lp_formal.pair_registers(name, setup, work)


def main():
    parser = argparse.ArgumentParser(description="write the survivor 104 proof setups")
    parser.add_argument("--rtl", type=pathlib.Path, required=True, help="version 4 RTL folder")
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("setups", nargs="+")
    arguments = parser.parse_intermixed_args()
    rtl = arguments.rtl.resolve()
    if "fe_negate" not in (rtl / "sqm_fold.v").read_text():
        raise SystemExit(f"long_formal.py: {rtl} is not the version 4 RTL")

    for name in arguments.setups:
        if name not in SETUPS:
            raise SystemExit(f"long_formal.py: unknown setup {name}")
        setup = SETUPS[name]
        work = arguments.build.resolve() / name
        shutil.rmtree(work, ignore_errors=True)
        pairs = write_miter(name, setup, rtl, work)
        lp_formal.write_sby(name, setup, work)
        (work / "expect").write_text(setup["expect"] + "\n")
        print(f"{name}: scope {setup['scope']}, {pairs} registers paired, expect {setup['expect']}")


if __name__ == "__main__":
    main()
