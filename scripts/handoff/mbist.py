# MBIST and TAP description for the test team

import argparse
import json
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402
from common import HandoffError, say  # noqa: E402

TAG = "mbist"
BENCH = "scripts/handoff/tap_sequence_tb.sv"
RTL = ["rtl/mfib_pkg.sv", "rtl/mfib_tap.sv", "rtl/mfib_mbist_sequencer.sv", "rtl/mfib_sync.sv"]
PASSING = ("BUF", "HB", "INV")
MEMORIES = {"u_node0": ("node memory bank 0", 0), "u_node1": ("node memory bank 1", 256),
            "u_result": ("result memory", 0)}
LEVEL_LETTERS = "ABC"
TCK_NS = 20.0


# TAP and sequencer figures, from a run of their RTL

def measure(work, rtl_root):
    os.makedirs(work, exist_ok=True)
    binary = os.path.join(work, "tap_sequence.vvp")
    sources = [os.path.join(rtl_root, RTL[0]), os.path.join(common.ROOT, BENCH)] + \
        [os.path.join(rtl_root, name) for name in RTL[1:]]
    for name in sources:
        common.need_file(name, "source")
    common.run(["iverilog", "-g2012", "-o", binary, "-s", "tap_sequence_tb"] + sources,
               os.path.join(work, "tap_sequence_build.log"), TAG)
    text = common.run(["vvp", "-n", binary], os.path.join(work, "tap_sequence.log"), TAG)
    if "DONE" not in text:
        raise HandoffError("the TAP bench did not finish:\n" + text[-2000:])
    values = {}
    for match in re.finditer(r"^MEASURE (\w+) (.*)$", text, re.M):
        values.setdefault(match.group(1), []).append(match.group(2).strip())
    return values


def one(values, name, kind=int):
    if name not in values:
        raise HandoffError(f"the TAP bench reported no {name}")
    text = values[name][0].split()[0]
    return int(text, 16) if kind == "hex" else kind(text)


def rtl_constants(rtl_root):
    text = open(common.need_file(os.path.join(rtl_root, "rtl", "mfib_pkg.sv"), "package")).read()
    constants = {}
    for match in re.finditer(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);", text):
        constants[match.group(1)] = match.group(2).strip()
    codes = {}
    for name in ("IR_IDCODE", "IR_BYPASS", "IR_SCAN_CONFIG", "IR_MBIST_CONTROL", "IR_MBIST_STATUS"):
        value = re.fullmatch(r"4'b([01]{4})", constants.get(name, ""))
        if not value:
            raise HandoffError(f"mfib_pkg has no 4-bit code {name}")
        codes[name[3:]] = value.group(1)
    for name in ("LEVELS", "TRIE_LEVELS", "MBIST_DRAIN"):
        if not re.fullmatch(r"\d+", constants.get(name, "")):
            raise HandoffError(f"mfib_pkg has no number {name}")
    levels = int(constants["LEVELS"])
    trie_levels = int(constants["TRIE_LEVELS"])
    slices = (trie_levels + levels - 1) // levels
    return {"codes": codes, "levels": levels, "trie_levels": trie_levels, "slices": slices, "macros": 3 * levels,
            "records": slices * 3 * levels, "drain": int(constants["MBIST_DRAIN"])}


# The slice's record order: which checker drives each mbist_fail port, in the
# final slice database.

def load(name):
    database = odb.dbDatabase.create()
    odb.read_db(database, name)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise HandoffError(f"{name} holds no design")
    return chip.getBlock()


def register_behind(net):
    inversions = 0
    for _ in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            raise HandoffError(f"net {common.unescape(net.getName())} has {len(drivers)} drivers")
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith(PASSING):
            inversions += master.startswith("INV")
            net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
            continue
        if not inst.getMaster().isSequential():
            raise HandoffError(f"net {common.unescape(net.getName())} is driven by logic, not a register")
        inversions += drivers[0].getMTerm().getName() == "QN"
        return common.unescape(inst.getName()), inversions
    raise HandoffError("no register within 64 buffers")


def slice_records(block, macros):
    records = []
    rams = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            rams[common.unescape(inst.getName())] = inst
    for macro in range(macros):
        flop, inversions = register_behind(block.findBTerm(f"mbist_fail[{macro}]").getNet())
        match = re.match(r"g_level\[(\d+)\]\.u_level\.(u_\w+)_check\.fail\$", flop)
        if not match or match.group(2) not in MEMORIES or inversions % 2:
            raise HandoffError(f"mbist_fail[{macro}] comes from {flop} with {inversions} inversions")
        level, memory = int(match.group(1)), match.group(2)
        for bit in range(8):
            address, more = register_behind(block.findBTerm(f"mbist_fail_addr[{8 * macro + bit}]").getNet())
            if address.split("$")[0] != f"g_level[{level}].u_level.{memory}_check.fail_addr[{bit}]" or more % 2:
                raise HandoffError(f"mbist_fail_addr[{8 * macro + bit}] comes from {address}")
        ram = f"g_level[{level}].u_level.{memory}.u_ram"
        if ram not in rams:
            raise HandoffError(f"no SRAM {ram} in the slice")
        records.append({"macro": macro, "level": level, "memory": memory, "ram": ram, "inst": rams[ram]})
    if len({(record["level"], record["memory"]) for record in records}) != macros or len(rams) != macros:
        raise HandoffError(f"the slice's {macros} records do not name its {len(rams)} SRAMs once each")
    return records


def slice_instances(block, count):
    slices = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "mfib_slice":
            match = re.match(r"g_slice\[(\d+)\]\.u_slice$", common.unescape(inst.getName()))
            if not match:
                raise HandoffError(f"slice instance {inst.getName()} is not named by its walk position")
            slices[int(match.group(1))] = inst
    if sorted(slices) != list(range(count)):
        raise HandoffError(f"the top holds slices {sorted(slices)}, not 0 to {count - 1}")
    return slices


def box_microns(block, box, transform=None):
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    if transform is not None:
        for corner in corners:
            transform.apply(corner)
    dbu = block.getDbUnitsPerMicron()
    xs = sorted(corner.x() for corner in corners)
    ys = sorted(corner.y() for corner in corners)
    return [round(value / dbu, 3) for value in (xs[0], ys[0], xs[1], ys[1])]


# document

def sequence_rows(values, constants, status_w):
    load_ir = one(values, "tck_load_ir")
    scan_32 = one(values, "tck_scan_dr_32")
    dr_overhead = scan_32 - 32
    start = one(values, "tck_start")
    read = one(values, "tck_read_status")
    if read != status_w + dr_overhead or start != load_ir + 1 + dr_overhead:
        raise HandoffError(f"TCK counts {load_ir}, {scan_32}, {start}, {read} do not add up")
    poll = 3 + dr_overhead
    codes = constants["codes"]
    rows = [
        ["Reset", "``jtag_trst_n`` low, released with TMS high, or TMS high for 5 TCK from any state; then TMS 0",
         "5 + 1"],
        ["Load an instruction", "from Run-Test/Idle, TMS 1 1 0 0, then the 4 code bits LSB first with TMS 0 0 0 1, "
         "then TMS 1 0", load_ir],
        ["Scan n data bits", "from Run-Test/Idle, TMS 1 0 0, then n bits LSB first with TMS 1 on the last, then "
         "TMS 1 0", f"n + {dr_overhead}"],
        ["Start MBIST", f"load MBIST_CONTROL ({codes['MBIST_CONTROL']}), scan 1 bit of value 1", start],
        ["Poll", f"load MBIST_STATUS ({codes['MBIST_STATUS']}) once, then scan 3 bits until bit 0 (done) is 1",
         f"{load_ir} once, then {poll} a poll"],
        ["Read the result", f"scan all {status_w} bits of MBIST_STATUS", read],
    ]
    return rows, poll, load_ir


def write_outputs(arguments, values, constants, records, slices, top_block, slice_block):
    script = os.path.abspath(__file__)
    stamps = [common.stamp(name) for name in (arguments.top_odb, arguments.slice_odb)]
    status_w = one(values, "length_MBIST_STATUS")
    macros = constants["macros"]
    if status_w != 3 + 9 * constants["records"]:
        raise HandoffError(f"MBIST_STATUS is {status_w} bits for {constants['records']} records")
    idcode = one(values, "idcode", "hex")
    if one(values, "length_IR") != 4 or values["ir_capture"][0] != "0001":
        raise HandoffError("the instruction register is not 4 bits capturing 0001")
    planted = one(values, "planted_record")
    planted_bits = sorted(int(value) for value in values.get("planted_status_bit", []))
    expected = [3 + 9 * planted + bit for bit in (0, 2, 5, 7, 8)]
    if planted_bits != expected:
        raise HandoffError(f"planted record {planted} shows at bits {planted_bits}, not {expected}")
    if values["poll_status"][0] != "011" or values["planted_status_done_pass_aborted"][0] != "001":
        raise HandoffError("MBIST did not end done and passing, or done and failing with the planted record")
    if values["scan_config_readback"][0] != "11" or values["scan_config_outputs"][0] != "11":
        raise HandoffError("SCAN_CONFIG does not read back what was written")
    writes = one(values, "run_writes")
    reads = one(values, "run_reads")
    to_busy = one(values, "run_start_to_busy_clk")
    to_done = one(values, "run_start_to_done_clk")
    polls = one(values, "polls")
    clk_ps = 943

    # records and their places
    rows = []
    for slice_index in range(constants["slices"]):
        inst = slices[slice_index]
        transform = inst.getTransform()
        for record in records:
            number = slice_index * macros + record["macro"]
            trie_level = constants["levels"] * slice_index + record["level"]
            box = box_microns(slice_block, record["inst"].getBBox(), transform)
            rows.append({"record": number, "fail_bit": 3 + 9 * number + 8,
                         "address_bits": f"{3 + 9 * number + 7}:{3 + 9 * number}",
                         "slice": slice_index, "slice_instance": common.unescape(inst.getName()),
                         "macro": record["macro"], "slice_level": LEVEL_LETTERS[record["level"]],
                         "trie_level": trie_level if trie_level < constants["trie_levels"] else "unused",
                         "memory": MEMORIES[record["memory"]][0],
                         "sram_instance": f"{common.unescape(inst.getName())}/{record['ram']}",
                         "x_min_um": box[0], "y_min_um": box[1], "x_max_um": box[2], "y_max_um": box[3]})
    columns = ["record", "fail_bit", "address_bits", "slice", "slice_instance", "macro", "slice_level",
               "trie_level", "memory", "sram_instance", "x_min_um", "y_min_um", "x_max_um", "y_max_um"]
    common.write_csv(os.path.join(arguments.out, "mbist_records.csv"),
                     f"Generated by {common.generator(script)} from {common.source_line(stamps)}",
                     columns, rows, TAG)

    sequence, poll, load_ir = sequence_rows(values, constants, status_w)
    codes = constants["codes"]
    text = common.rst_header(script, stamps)
    text += "Memory BIST and TAP\n===================\n\n"
    text += (f"Every SRAM of the block ({constants['records']} fakeram_256x64, nine in each of the "
             f"{constants['slices']} slices) is tested by one MBIST sequencer at the top. You start it and read "
             "its result through the block's IEEE 1149.1 TAP, which also holds the scan settings. The sequencer "
             "runs March C- on all SRAMs at once, first with a checkerboard background and then with its inverse. "
             "Each slice compares its own reads and keeps, for each of its SRAMs, a sticky fail bit and the first "
             "failing address. MBIST_STATUS returns done, pass, aborted and one record for each SRAM. Node "
             "memory is split in two SRAMs, bank 0 for node addresses 0 to 255 and bank 1 for 256 to 511.\n\n")

    text += "TAP\n---\n\n"
    text += (f"The instruction register is {one(values, 'length_IR')} bits and captures 0001. A TAP reset selects "
             "IDCODE. Codes that are not listed select BYPASS. Every register shifts least significant bit first, "
             "from ``jtag_tdi`` to ``jtag_tdo``. TMS and TDI are sampled on the rising edge of ``jtag_tck``, and "
             "TDO changes on the falling edge, with ``jtag_tdo_en`` high in Shift-IR and Shift-DR. The "
             "instruction, SCAN_CONFIG and the MBIST start take effect on the falling edge of ``jtag_tck`` in "
             "Update-IR or Update-DR, and a TAP reset on the falling edge in Test-Logic-Reset.\n\n")
    instructions = [
        [codes["IDCODE"], "IDCODE", "identification", one(values, "length_IDCODE"), f"captures 0x{idcode:08X}"],
        [codes["BYPASS"], "BYPASS", "bypass", one(values, "length_BYPASS"), "captures 0"],
        [codes["SCAN_CONFIG"], "SCAN_CONFIG", "scan settings", one(values, "length_SCAN_CONFIG"),
         "captures its value, Update-DR sets it"],
        [codes["MBIST_CONTROL"], "MBIST_CONTROL", "MBIST start", 1, "captures 0, Update-DR with a 1 starts a run"],
        [codes["MBIST_STATUS"], "MBIST_STATUS", "MBIST result", status_w, "captures the result, read only"],
    ]
    text += common.rst_table(["Code", "Instruction", "Data register", "Bits", "Access"], instructions,
                             [10, 20, 20, 10, 40]) + "\n"
    text += (f"IDCODE reads 0x{idcode:08X}: version {idcode >> 28:#x} in bits 31 to 28, part number "
             f"{(idcode >> 12) & 0xFFFF:#06x} in bits 27 to 12, manufacturer {(idcode >> 1) & 0x7FF:#05x} in bits "
             "11 to 1, and bit 0 set. The manufacturer field (bits 11 to 1) is 0 and fixed in the netlist, and "
             "every copy of the block returns the same value.\n\n")
    registers = [
        ["SCAN_CONFIG", "0", "test_mode: 1 sets scan test mode"],
        ["SCAN_CONFIG", "1", "two_pulse: 1 for two capture pulses, 0 for one"],
        ["MBIST_CONTROL", "0", "start: Update-DR with a 1 starts one run"],
        ["MBIST_STATUS", "0", "done: the run has finished"],
        ["MBIST_STATUS", "1", "pass: no SRAM failed (valid once done is 1)"],
        ["MBIST_STATUS", "2", "aborted: a core reset ended the run"],
        ["MBIST_STATUS", f"3 + 9r to 10 + 9r", "record r: first failing address of SRAM r, bit 3 + 9r lowest"],
        ["MBIST_STATUS", f"11 + 9r", "record r: SRAM r has failed"],
    ]
    text += common.rst_table(["Register", "Bits", "Meaning"], registers, [20, 20, 60]) + "\n"
    text += ("A TAP reset, by ``jtag_trst_n`` or in Test-Logic-Reset, clears SCAN_CONFIG, stops a running MBIST "
             "and clears its status. The request port opens again "
             f"{one(values, 'tap_reset_to_open_clk')} ``clk`` cycles after the falling edge of ``jtag_tck`` in "
             "Test-Logic-Reset or the fall of ``jtag_trst_n``, also when the reset comes before the sequencer has "
             "seen the start. A start that the sequencer sees before the TAP reset reaches it closes the port from "
             "that edge until it opens again. Pass and the records read as 0 until done is 1.\n\n")

    text += "Running MBIST\n-------------\n\n"
    text += (f"You run MBIST with ``clk`` running at its {clk_ps} ps period and the core out of reset, in "
             "functional mode (SCAN_CONFIG at 0). The sequences below count TCK cycles, each TMS and TDI value "
             "held for one cycle.\n\n")
    text += common.rst_table(["Step", "TAP sequence", "TCK cycles"], sequence, [18, 62, 20]) + "\n"
    total_ns = to_done * clk_ps / 1000
    text += (f"The sequencer sees the start {to_busy} ``clk`` cycles after the falling edge of ``jtag_tck`` in "
             f"Update-DR, through its synchronizer. It then closes the request port, lets the pipeline drain for "
             f"{constants['drain']} cycles, runs the march and sets done {to_done:,} ``clk`` cycles after that "
             f"falling edge ({total_ns / 1000:.2f} us at "
             f"{clk_ps} ps). At a TCK of {1000 / TCK_NS:.0f} MHz that is about {total_ns / TCK_NS:.0f} TCK cycles, "
             f"so polls of {poll} TCK cycles see done after about {polls} of them. A whole run, from loading "
             f"MBIST_CONTROL to the last bit of MBIST_STATUS, takes about "
             f"{one(values, 'tck_start') + load_ir + polls * poll + one(values, 'tck_read_status'):,} TCK cycles.\n\n")
    text += ("Packets that arrive while MBIST runs are dropped without a response, and the request port opens "
             "again when the run ends. MBIST overwrites the table, so you must write it again before lookups. A "
             "core reset during a run aborts it: done stays 0, aborted is set and the run does not restart. A "
             "start that the sequencer sees while the core is in reset is aborted in the same way, so every start "
             "ends with done or aborted set.\n\n")

    text += "Algorithm\n---------\n\n"
    text += ("The sequencer runs March C- over the 256 words of every SRAM:\n\n"
             "    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)\n\n"
             "once with the checkerboard background as 0 and once with its inverse. In the checkerboard, bit j of "
             "the word at address a is 1 when j + a is odd, and \"1\" is the inverse of the background. Each "
             "operation takes one ``clk`` cycle, and every SRAM performs it in the same cycle.\n\n")
    algorithm = [
        ["writes", writes, f"5 x 256 a background, 2 backgrounds"],
        ["reads", reads, f"5 x 256 a background, 2 backgrounds"],
        ["march cycles", writes + reads, "2 x 10 x 256"],
        ["drain before the march", constants["drain"], "the pipeline empties before the SRAMs are taken"],
        ["Update-DR to done", to_done, "from the falling edge of TCK in Update-DR, measured on the RTL of the TAP "
         "and the sequencer"],
    ]
    text += common.rst_table(["Count", "Cycles", "Basis"], algorithm, [30, 15, 55]) + "\n"

    text += "Decoding a record\n-----------------\n\n"
    text += (f"Record r (0 to {constants['records'] - 1}) belongs to slice r / {macros} and to SRAM r mod {macros} "
             f"of that slice. Its 9 bits are MBIST_STATUS bits 3 + 9r to 11 + 9r. Bits 7 to 0 of the record are "
             "the first failing word address in that SRAM, and bit 8 is set once the SRAM has failed. When "
             "several SRAMs fail in one cycle, each keeps its own record. A record whose bit 8 is 0 reads 0.\n\n")
    text += (f"Slices are numbered in walk order, which is the number in their instance name. Slice k holds "
             f"trie levels {constants['levels']}k to {constants['levels']}k + {constants['levels'] - 1}, as its "
             "levels A, B and C. The SRAMs of a slice are numbered as follows, read from the final slice "
             "database by the register that drives each ``mbist_fail`` port.\n\n")
    macro_rows = []
    for record in records:
        name, offset = MEMORIES[record["memory"]]
        macro_rows.append([record["macro"], LEVEL_LETTERS[record["level"]], name,
                           f"``{record['ram']}``",
                           f"address + {offset}" if offset else "address"])
    text += common.rst_table(["SRAM", "Level", "Memory", "Instance in the slice", "Word in the configuration "
                              "address space"], macro_rows, [8, 8, 24, 36, 24]) + "\n"
    slice_rows = []
    for index in range(constants["slices"]):
        inst = slices[index]
        box = box_microns(top_block, inst.getBBox())
        levels = [constants["levels"] * index + level for level in range(constants["levels"])]
        used = ", ".join(str(level) if level < constants["trie_levels"] else f"{level} (unused)" for level in levels)
        slice_rows.append([index, f"``{common.unescape(inst.getName())}``", used,
                           f"{index * macros} to {index * macros + macros - 1}",
                           f"({box[0]:.1f}, {box[1]:.1f})", inst.getOrient()])
    text += common.rst_table(["Slice", "Instance", "Trie levels", "Records", "Lower left (um)", "Orientation"],
                             slice_rows, [8, 22, 24, 14, 18, 14]) + "\n"
    example = rows[planted]
    text += (f"For example, if MBIST_STATUS bits {example['address_bits']} read 0xA5 and bit {example['fail_bit']} "
             f"is 1, record {planted} has failed. It is SRAM {example['macro']} of slice {example['slice']}, "
             f"{example['memory']} of level {example['slice_level']} (trie level {example['trie_level']}), "
             f"``{example['sram_instance']}``, and its first failing word is 0xA5. A run of the TAP and sequencer "
             "RTL with this record planted read exactly these bits.\n\n")

    text += "Files\n-----\n\n"
    text += ("``mbist_records.csv`` lists the records, one a line after a comment line that names its generator: "
             "the status bits of each record, its slice, SRAM, level and memory, the SRAM's instance and its "
             "outline in the block's coordinates. ``mbist.json`` beside it is the machine-readable description "
             "that decoding scripts read.\n")
    common.write_text(os.path.join(arguments.out, "mbist.rst"), text, TAG)
    return rows


# The decoding description beside the documents must agree with the RTL and
# the final databases wherever it names the same thing.
def check_description(name, constants, values, records, slices):
    with open(name) as text:
        description = json.load(text)
    problems = []

    def compare(what, found, expected):
        if found != expected:
            problems.append(f"{what}: {found!r} against {expected!r}")

    try:
        tap = description["tap"]
        registers = description["registers"]
        mbist = description["mbist"]
        compare("tap.ir_length", tap["ir_length"], one(values, "length_IR"))
        compare("tap.ir_capture", tap["ir_capture"], values["ir_capture"][0])
        compare("tap.idcode", int(tap["idcode"], 16), one(values, "idcode", "hex"))
        codes = {entry["name"]: entry["code"] for entry in tap["instructions"]}
        compare("the instruction codes", codes, constants["codes"])
        for register in ("IDCODE", "BYPASS", "SCAN_CONFIG", "MBIST_STATUS"):
            compare(f"registers.{register}.length", registers[register]["length"], one(values, f"length_{register}"))
        status = registers["MBIST_STATUS"]["records"]
        compare("MBIST_STATUS records", (status["first_bit"], status["count"], status["width"]),
                (3, constants["records"], 9))
        order = mbist["record_order"]
        compare("record_order", (order["slices"], order["macros_per_slice"]),
                (constants["slices"], constants["macros"]))
        compare("mbist.drain_cycles", mbist["drain_cycles"], constants["drain"])
        compare("mbist.march_cycles", mbist["march_cycles"], one(values, "run_writes") + one(values, "run_reads"))
        for entry in mbist["slices"]:
            index = entry["index"]
            compare(f"slice {index} instance", entry["instance"], common.unescape(slices[index].getName()))
            compare(f"slice {index} trie levels", entry["trie_levels"],
                    [constants["levels"] * index + level for level in range(constants["levels"])])
        compare("the number of slices", len(mbist["slices"]), constants["slices"])
        for entry, record in zip(mbist["macros"], records):
            compare(f"macro {entry['index']} instance", entry["instance"], record["ram"])
            compare(f"macro {entry['index']} level", entry["level"], LEVEL_LETTERS[record["level"]])
            compare(f"macro {entry['index']} address offset", entry["table_address_offset"],
                    MEMORIES[record["memory"]][1])
        compare("the number of macros", len(mbist["macros"]), len(records))
    except (KeyError, TypeError, ValueError) as error:
        raise HandoffError(f"{name} lacks an entry that this check reads: {error!r}")
    if problems:
        raise HandoffError(f"{name} disagrees with the RTL and the databases: " + "; ".join(problems[:6]))
    say(TAG, f"{name} agrees with the RTL and the final databases in every entry compared")


def main():
    parser = argparse.ArgumentParser(description="MBIST and TAP description")
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--slice-odb", required=True)
    parser.add_argument("--rtl-root", default=common.ROOT)
    parser.add_argument("--description", help="decoding description to compare, by default mbist.json in --out")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    arguments = common.arguments(parser)
    try:
        common.need_file(arguments.top_odb, "top database")
        common.need_file(arguments.slice_odb, "slice database")
        constants = rtl_constants(arguments.rtl_root)
        values = measure(arguments.work, arguments.rtl_root)
        say(TAG, f"TAP: IDCODE {values['idcode'][0]}, MBIST_STATUS {values['length_MBIST_STATUS'][0]} bits, "
            f"Update-DR to done {values['run_start_to_done_clk'][0]} clk cycles")
        say(TAG, f"reading {arguments.slice_odb}")
        slice_block = load(arguments.slice_odb)
        records = slice_records(slice_block, constants["macros"])
        say(TAG, f"reading {arguments.top_odb}")
        top_block = load(arguments.top_odb)
        slices = slice_instances(top_block, constants["slices"])
        rows = write_outputs(arguments, values, constants, records, slices, top_block, slice_block)
        description = arguments.description or os.path.join(arguments.out, "mbist.json")
        if os.path.isfile(description):
            check_description(description, constants, values, records, slices)
        elif arguments.description:
            raise HandoffError(f"decoding description {description} is missing")
        else:
            say(TAG, f"no decoding description {description} to compare")
    except HandoffError as error:
        print(f"MBIST DESCRIPTION FAIL: {error}", flush=True)
        sys.exit(1)
    print(f"MBIST DESCRIPTION PASS: {len(rows)} records", flush=True)


main()
