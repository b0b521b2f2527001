#!/usr/bin/env python3
# ============================================================================
# stil.py                          STIL of the ATPG patterns
# ============================================================================
"""Write the stuck-at patterns of chains.txt and patterns.txt as STIL (IEEE 1450-1999)."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pattern_files import RESETS, read_chains, read_patterns, stop  # noqa: E402

PERIOD_NS = 10
INPUT_NS = 0
STROBE_NS = 2
RISE_NS = 4
FALL_NS = 9
SETUP_RESET_CYCLES = 8
SETUP_RELEASE_CYCLES = 16
PROTOCOL_INPUTS = ("clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en")
LINE = 96


def quote(name):
    return f'"{name}"'


def wrap(data, indent):
    pieces = [data[i:i + LINE] for i in range(0, len(data), LINE)] or [""]
    return ("\n" + " " * indent).join(pieces)


def group(names):
    return "'" + " + ".join(quote(name) for name in names) + "'"


def procedure_name(capture, reset):
    return f"capture_{capture}" if reset == "none" else f"capture_{capture}_{reset}"


# ----------------------------------------------------------------------------
# Serial data
# ----------------------------------------------------------------------------
def scan_in_bits(chain, load, longest):
    """Bits for scan_in in shift order that leave the wanted QN in every flop.

    The bit shifted in first ends in the last position. A bit b entered at
    position 0 reaches position p through p QN outputs and the inversions
    on the way, so the flop there shows QN = b ^ (p + 1 + inversions) mod 2.
    Chains shorter than the longest get leading fill bits.
    """
    parity, wanted = 0, []
    for flop in chain.flops:
        parity ^= flop.si_inversion ^ 1
        wanted.append(parity)
    bits = [str(int(load[p]) ^ wanted[p]) for p in reversed(range(chain.length))]
    return "0" * (longest - chain.length) + "".join(bits)


def scan_out_compares(chain, unload, longest):
    """Compares for scan_out in shift order, last flop first.

    The QN of position p passes the QN of every later flop, their SI
    inversions and the output inversion. Chains shorter than the longest
    get trailing don't-cares.
    """
    parity, after = chain.out_inversion, []
    for flop in reversed(chain.flops):
        after.append(parity)
        parity ^= flop.si_inversion ^ 1
    after.reverse()
    compares = []
    for p in reversed(range(chain.length)):
        bit = unload[p]
        compares.append("X" if bit == "X" else "LH"[int(bit) ^ after[p]])
    return "".join(compares) + "X" * (longest - chain.length)


def scan_cells(chain):
    """ScanCells list with the inversions between cells.

    A cell's value is its stored state. QN is its complement, so the step
    from one cell to the next inverts unless the path to SI inverts again.
    """
    items = []
    for flop in chain.flops:
        inverted = flop.si_inversion if flop.position == 0 else flop.si_inversion ^ 1
        items.append(("! " if inverted else "") + quote(flop.name))
    if chain.out_inversion ^ 1:
        items.append("!")
    return items


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------
def write_stil(out, chains, pattern_set, netlist_inputs, netlist_outputs, selection, sources):
    pis, pos = pattern_set.inputs, pattern_set.outputs
    scan_ins = [f"scan_in[{chain.index}]" for chain in chains]
    scan_outs = [f"scan_out[{chain.index}]" for chain in chains]
    inputs = list(netlist_inputs)
    outputs = list(netlist_outputs)
    longest = max(chain.length for chain in chains)

    free = [name for name in inputs if name not in PROTOCOL_INPUTS and name not in scan_ins]
    if sorted(free) != sorted(pis):
        stop("the inputs of patterns.txt are not the free inputs of the netlist: "
             f"missing {sorted(set(free) - set(pis))[:5]}, unknown {sorted(set(pis) - set(free))[:5]}")
    functional = [name for name in outputs if name not in scan_outs]
    if sorted(functional) != sorted(pos):
        stop("the outputs of patterns.txt are not the functional outputs of the netlist: "
             f"missing {sorted(set(functional) - set(pos))[:5]}, unknown {sorted(set(pos) - set(functional))[:5]}")
    if set(scan_ins) - set(inputs) or set(scan_outs) - set(outputs):
        stop("the netlist lacks a scan port of chains.txt")

    w = out.write
    w("STIL 1.0;\n\n")
    w("Header {\n")
    w('   Title "trf stuck-at patterns";\n')
    w(f'   Source "{sources}";\n')
    w(f'   Ann {{* netlist_sha256 {pattern_set.netlist_sha256} *}}\n')
    w(f'   Ann {{* {len(selection)} patterns of {len(pattern_set.patterns)}: '
      f'{" ".join(str(p.number) for p in selection[:40])}{" ..." if len(selection) > 40 else ""} *}}\n')
    w("   Ann {* held pins: clk and reg_clk pulse only as the procedures give, "
      "scan_en is 1 in shift and 0 in capture, rst_n and reg_rst_n stay 1 "
      "except in the reset procedures *}\n")
    w("   Ann {* scan cell values are the stored states of the flops, whose only output is QN *}\n")
    w("}\n\n")

    # Signals
    w("Signals {\n")
    for name in inputs:
        w(f"   {quote(name)} In" + (" { ScanIn; }\n" if name in scan_ins else ";\n"))
    for name in outputs:
        w(f"   {quote(name)} Out" + (" { ScanOut; }\n" if name in scan_outs else ";\n"))
    w("}\n\n")

    w("SignalGroups {\n")
    w(f"   \"all_inputs\" = {group(inputs)};\n")
    w(f"   \"all_outputs\" = {group(outputs)};\n")
    w(f"   \"pi\" = {group(pis)};\n")
    w(f"   \"po\" = {group(pos)};\n")
    w(f"   \"clocks\" = {group(['clk', 'reg_clk'])};\n")
    w(f"   \"held\" = {group(['scan_en', 'rst_n', 'reg_rst_n', 'clk', 'reg_clk'])};\n")
    w("}\n\n")

    # Timing
    w("Timing {\n")
    for table in ("shift", "capture"):
        w(f"   WaveformTable \"{table}\" {{\n")
        w(f"      Period '{PERIOD_NS}ns';\n")
        w("      Waveforms {\n")
        w(f"         \"all_inputs\" {{ 01 {{ '{INPUT_NS}ns' D/U; }} }}\n")
        w(f"         \"clocks\" {{ P {{ '0ns' D; '{RISE_NS}ns' U; '{FALL_NS}ns' D; }} }}\n")
        w(f"         \"all_outputs\" {{ LHX {{ '0ns' X; '{STROBE_NS}ns' L/H/X; }} }}\n")
        w("      }\n")
        w("   }\n")
    w("}\n\n")

    # Scan structures
    w("ScanStructures {\n")
    for chain in chains:
        total = chain.out_inversion
        for flop in chain.flops:
            total ^= flop.si_inversion ^ 1
        w(f"   ScanChain \"chain{chain.index}\" {{\n")
        w(f"      ScanLength {chain.length};\n")
        w(f"      ScanIn {quote(scan_ins[chain.index])};\n")
        w(f"      ScanOut {quote(scan_outs[chain.index])};\n")
        w(f"      ScanInversion {total};\n")
        w("      ScanCells\n")
        for item in scan_cells(chain):
            w(f"         {item}\n")
        w("      ;\n")
        w("   }\n")
    w("}\n\n")

    # Procedures
    clear_outputs = f"\"all_outputs\" = \\r{len(outputs)} X;"
    w("Procedures {\n")
    w("   \"load_unload\" {\n")
    w("      W \"shift\";\n")
    w(f"      C {{ \"scan_en\" = 1; \"rst_n\" = 1; \"reg_rst_n\" = 1; \"clk\" = 0; \"reg_clk\" = 0; {clear_outputs} }}\n")
    w("      V { \"scan_en\" = 1; }\n")
    w("      Shift { V {")
    for name in scan_ins + scan_outs:
        w(f" {quote(name)} = #;")
    w(" \"clk\" = P; \"reg_clk\" = P; } }\n")
    w("   }\n")
    for capture, resets in RESETS.items():
        for reset in resets:
            w(f"   \"{procedure_name(capture, reset)}\" {{\n")
            w("      W \"capture\";\n")
            w(f"      C {{ \"clk\" = 0; \"reg_clk\" = 0; {clear_outputs} }}\n")
            pulled = f" {quote(reset)} = 0;" if reset != "none" else ""
            w(f"      V {{ \"pi\" = \\r{len(pis)} #; \"scan_en\" = 0;{pulled} \"po\" = \\r{len(pos)} #; }}\n")
            w(f"      V {{ {quote(capture)} = P; {clear_outputs} }}\n")
            if reset != "none":
                w(f"      V {{ {quote(capture)} = 0; {quote(reset)} = 1; }}\n")
            w("   }\n")
    w("}\n\n")

    w("MacroDefs {\n")
    w("   \"test_setup\" {\n")
    w("      W \"shift\";\n")
    w(f"      V {{ \"all_inputs\" = \\r{len(inputs)} 0; {clear_outputs} }}\n")
    w(f"      Loop {SETUP_RESET_CYCLES} {{ V {{ \"clk\" = P; \"reg_clk\" = P; }} }}\n")
    w(f"      Loop {SETUP_RELEASE_CYCLES} {{ V {{ \"rst_n\" = 1; \"reg_rst_n\" = 1; \"clk\" = P; \"reg_clk\" = P; }} }}\n")
    w("   }\n")
    w("}\n\n")

    w("PatternBurst \"atpg_burst\" { PatList { \"atpg\"; } }\n\n")
    w("PatternExec { PatternBurst \"atpg_burst\"; }\n\n")

    # Patterns: the unload of one pattern goes with the load of the next
    w("Pattern \"atpg\" {\n")
    w("   W \"shift\";\n")
    w("   \"setup\": Macro \"test_setup\";\n")
    previous = None
    for pattern in selection + [None]:
        label = f"pattern {pattern.number}" if pattern else "end"
        w(f"   \"{label}\": Call \"load_unload\" {{\n")
        for chain in chains:
            compares = (scan_out_compares(chain, previous.unload[chain.index], longest) if previous
                        else "X" * longest)
            bits = scan_in_bits(chain, pattern.load[chain.index], longest) if pattern else "0" * longest
            w(f"      {quote(scan_ins[chain.index])} = {wrap(bits, 9)};\n")
            w(f"      {quote(scan_outs[chain.index])} = {wrap(compares, 9)};\n")
        w("   }\n")
        if pattern:
            po = "".join({"0": "L", "1": "H", "X": "X"}[bit] for bit in pattern.po)
            w(f"   Call \"{procedure_name(pattern.capture, pattern.reset)}\" {{\n")
            w(f"      \"pi\" = {wrap(pattern.pi, 9)};\n")
            w(f"      \"po\" = {wrap(po, 9)};\n")
            w("   }\n")
        previous = pattern
    w("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--netlist", required=True, help="netlist whose ports the STIL names")
    parser.add_argument("--select", help="file of pattern numbers to write, all when absent")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    from pattern_files import Netlist
    chains = read_chains(options.chains)
    pattern_set = read_patterns(options.patterns, chains)
    netlist = Netlist(options.netlist)
    selection = pattern_set.patterns
    if options.select:
        with open(options.select, encoding="utf-8") as handle:
            numbers = [int(word) for line in handle if not line.startswith("#") for word in line.split()[:1]]
        if not numbers or max(numbers) >= len(selection):
            stop(f"{options.select}: no pattern or a pattern number out of range")
        selection = [selection[number] for number in numbers]

    with open(options.output, "w", encoding="utf-8") as out:
        write_stil(out, chains, pattern_set, netlist.bits("input"), netlist.bits("output"), selection,
                   f"{os.path.basename(options.chains)}, {os.path.basename(options.patterns)}")
    print(f"STIL {options.output}: {len(selection)} patterns, {len(chains)} chains, "
          f"longest {max(chain.length for chain in chains)}")


if __name__ == "__main__":
    main()
