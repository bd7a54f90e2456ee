import argparse
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path


def read_info(path):
    lines = defaultdict(dict)
    current = None
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if text.startswith("SF:"):
            current = text[3:]
        elif text.startswith("DA:"):
            fields = text[3:].split(",")
            if current is None or len(fields) < 2:
                raise SystemExit(f"FAIL unparsed line {number} of {path}: {text}")
            line, hits = int(fields[0]), int(fields[1])
            lines[current][line] = max(lines[current].get(line, 0), hits)
        elif text == "end_of_record":
            current = None
    return lines


# A file under rtl/ is named relative to the tree, whatever path the
# simulator kept.
def rtl_files(lines, rtl):
    found = {}
    for name, counts in lines.items():
        parts = Path(name).parts
        if rtl in parts:
            relative = Path(*parts[parts.index(rtl):]).as_posix()
            found[relative] = counts
    return found


def unit_of(name):
    parts = Path(name).parts
    return parts[1] if len(parts) > 2 else "."


def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


# DOCUMENT
# Each uncovered line gets its reason from this table, by file and text, so
# that a reason follows its line when the file changes around it. Lines in a
# row share the reason of the first one that has one.
DEFAULT = "default arm, for state values that the machine never takes"
TARGET_READ = "read of a target register, which the short cases never make"
ELABORATION = "constant function, run only while the design elaborates"
START_DROP = ("frame starts dropped because two wait, which no top-level case makes "
              "(the crop unit case crop_losses does)")
RX_HOST_WRITE = ("host write of BIT_ORDER, DELAY_SENSE or BIT_WIDTH, which no short top-level "
                 "case makes (the rx unit testbench writes all three)")
RX_PAUSE = ("measuring search still open when a data block begins, which no short case "
            "produces")

REASONS = {
    # bridge
    ("rtl/bridge/command_engine.sv", "if (!known) begin"):
        "unknown opcode, which no top-level case sends (the bridge unit testbench does)",
    ("rtl/bridge/command_engine.sv", "default:"): DEFAULT,
    ("rtl/bridge/ft601_port.sv", "default:"): DEFAULT,
    ("rtl/bridge/command_parser.sv", "default:"): DEFAULT,
    ("rtl/bridge/regbus_cdc.sv", "if (reset_now) begin"):
        "domain reset while a request waits for its answer",
    ("rtl/bridge/regbus_cdc.sv", "retry <= !abandoned && !abandon_q;"):
        "answer tagged for an earlier, abandoned request, which needs a timed-out access",
    ("rtl/bridge/regbus_cdc.sv", "default:"): DEFAULT,
    ("rtl/bridge/regbus_master.sv", "cdc_abandon[target] = 1'b1;"):
        "access abandoned by a domain reset or the time limit while it waits",
    ("rtl/bridge/regbus_master.sv", "default:   error[ERR_ADDRESS] <= 1'b1;"):
        "unknown bridge address, which no case uses",
    ("rtl/bridge/regbus_master.sv",
     "end else if (domain_code < DOM_RX || domain_code > DOM_MEM) begin"):
        "address outside every domain, and a table write before the grant, which no case sends",
    ("rtl/bridge/regbus_master.sv", "error[ERR_RESET] <= 1'b1;"):
        "access to a domain that goes into reset at this step",
    ("rtl/bridge/regbus_master.sv", "error[ERR_TIMEOUT] <= 1'b1;"):
        "domain that does not answer within the time limit, which every domain does",
    ("rtl/bridge/regbus_master.sv", "default:"): DEFAULT,
    # mem
    ("rtl/mem/host_read.sv", "default:"): DEFAULT,
    ("rtl/mem/record_writer.sv", "default:      head_take = 1'b1;"):
        "entry kind that the pix side never sends",
    ("rtl/mem/record_writer.sv", "if (pix_flushing) pix_state <= P_IDLE;"):
        "pix reset in the one cycle that applies a frame start or an end match",
    ("rtl/mem/record_writer.sv", "if (open_flushing) pix_state <= P_IDLE;"):
        "pix reset in the one cycle that applies a frame start",
    ("rtl/mem/record_writer.sv", "rec_incomplete[force_index] <= 1'b1;"):
        "forced close of a record whose pix side has not ended, which no case produces",
    ("rtl/mem/record_writer.sv", "skipping <= 1'b1;"):
        "frame start that finds the writer idle while the SDRAM capture calibration holds "
        "frames, which no short case produces",
    ("rtl/mem/record_writer.sv", "pix_state <= P_IDLE;"):
        "pix reset while a crop line is placed",
    ("rtl/mem/record_writer.sv", "list_active <= 1'b0;"):
        "target word inside a list, which comes only when a plan reset has cut the list "
        "and the flush has not yet reached the writer",
    ("rtl/mem/record_writer.sv", "if (!list_active) list_state <= L_DROP;"):
        "list cut by a forced close or by the next target word, which needs a plan reset",
    ("rtl/mem/record_writer.sv", "for (int k = 0; k < 2; k++)"):
        "list wait limit, reached only when the planner never sends a record's list",
    # pix
    ("rtl/pix/pix_record.sv", "start_next[1]   = start_of(start_frame_q);"):
        "second frame start queued while the first is still held",
    ("rtl/pix/pix_record.sv", "seen        <= crop_write_pointer[k];"): START_DROP,
    ("rtl/pix/pix_record.sv", "start_count <= 2'd1;"): START_DROP,
    ("rtl/pix/pix_record.sv", "drop_frame[0] <= start_queue[0].frame;"): START_DROP,
    ("rtl/pix/pix_record.sv", "if (row_skip) begin"): START_DROP,
    ("rtl/pix/pix_record.sv", "if (start_overflow)"): START_DROP,
    ("rtl/pix/pix_record.sv", "finishing_lost <= 1'b1;"):
        "histogram overwritten or crops given up after the frame's result was loaded, "
        "which needs a stream held for most of a frame",
    ("rtl/pix/pix_top.sv", "end else if (!request_table) begin"):
        "write to a read-only pix address, which no case makes, and a table write before "
        "the grant, which the bridge refuses first",
    ("rtl/pix/pix_top.sv", "default: rsp.error <= !request_table;"):
        "reads of a table and of an unknown pix address, which no case makes",
    ("rtl/pix/pix_top.sv", "if (result_request && divider_busy) begin"):
        "drift division still busy at the next frame's result, which needs frames of a few lines",
    # plan
    ("rtl/plan/assign_engine.sv", "default: state <= S_IDLE;"): DEFAULT,
    ("rtl/plan/plan_merge.sv", "else if (flushing) lost <= 1'b1;"):
        "move queue full, which needs about 3 ms of dense frames (full_stall_overrun only)",
    ("rtl/plan/plan_merge.sv", "default: state <= M_IDLE;"): DEFAULT,
    ("rtl/plan/plan_merge.sv", "default: read_state <= R_IDLE;"): DEFAULT,
    ("rtl/plan/plan_sched.sv", "seq_push   <= 1'b1;"):
        "frame start while a frame is open, which needs its end token to be lost",
    ("rtl/plan/plan_sched.sv", "aborted <= 1'b1;"):
        "row token out of order, which the pix side never sends",
    ("rtl/plan/plan_sched.sv", "else if (plan_status == ST_TABLES_OPEN)"):
        "OK end token of a frame that started with the tables open, which pix ends as "
        "TABLES_OPEN",
    ("rtl/plan/plan_sched.sv", "default: state <= S_TOKEN;"): DEFAULT,
    ("rtl/plan/plan_sched.sv", "if (grid_write && grid_raw_write) grid_raw_write <= 1'b1;"):
        "merge writing the grid back in the cycle of a row's raw write, which needs a row "
        "of the next item while the merge still places the moves of the one before",
    ("rtl/plan/plan_top.sv", "20'h00012: if (reg_req_q.write) rsp.error <= 1'b1; else rsp.rdata <= last_counts;"):
        "reads of LAST_COUNTS, OVERRUNS and PLAN_CYCLES, made by the full-size runs only, "
        "and unknown addresses",
    ("rtl/plan/plan_top.sv", "else rsp.rdata <= target_row0;"): TARGET_READ,
    ("rtl/plan/plan_top.sv", "else rsp.rdata <= target_col0;"): TARGET_READ,
    ("rtl/plan/plan_top.sv", "else rsp.rdata <= target_rows;"): TARGET_READ,
    ("rtl/plan/plan_top.sv", "else rsp.rdata <= target_cols;"): TARGET_READ,
    # rx
    ("rtl/rx/rx_line_control.sv", "waiting <= 1'b1;"):
        "line start that must wait for busy stripe writers",
    ("rtl/rx/rx_line_control.sv", "wait_cycles <= wait_cycles + 1'b1;"):
        "line start that must wait for busy stripe writers",
    ("rtl/rx/rx_line_control.sv", "wait_count <= wait_count + 4'd1;"):
        "line whose pair headers do not all arrive in the same cycle, which no short case "
        "produces",
    ("rtl/rx/rx_packet.sv", "function automatic logic [11:0] step_mask(logic [3:0] b);"):
        ELABORATION,
    ("rtl/rx/rx_packet.sv", "default:"): DEFAULT,
    ("rtl/rx/rx_pix_guard.sv", "default: ;"): DEFAULT,
    ("rtl/rx/rx_pix_guard.sv", "default:"): DEFAULT,
    ("rtl/rx/rx_registers.sv", "if (order_write) begin"): RX_HOST_WRITE,
    ("rtl/rx/rx_registers.sv", "if (sense_write) begin"): RX_HOST_WRITE,
    ("rtl/rx/rx_registers.sv", "if (again_write) begin"): RX_HOST_WRITE,
    ("rtl/rx/rx_registers.sv", "if (width_write) begin"): RX_HOST_WRITE,
    ("rtl/rx/rx_registers.sv", "else if (access[2].delay) answer_data <= 24'(delay_word);"):
        "read of a pair's DELAY register, which no short top-level case makes (the rx unit "
        "testbench reads them)",
    ("rtl/rx/rx_stripe_writer.sv", "default:"): DEFAULT,
    ("rtl/rx/rx_stripe_writer.sv", "end else if (writing && flush) begin"):
        "line refused while the writer still writes the line before, which no short case makes",
    ("rtl/rx/rx_stripe_writer.sv", "done[e] <= 1'b1;"):
        "handed-off packet that breaks off or overflows its pair buffer before its part of the "
        "line is done, which no short case makes",
    ("rtl/rx/rx_train.sv", "state     <= IDLE;"):
        "search ended by a held pair or a closed window, which no short case produces (the rx "
        "unit testbench holds every pair by a DELAY write)",
    ("rtl/rx/rx_train.sv", "if (again_q)                                         tried_mark <= 1'b0;"):
        RX_HOST_WRITE,
    ("rtl/rx/rx_train.sv", "end else if (pause) begin"): RX_PAUSE,
    ("rtl/rx/rx_train.sv", "pause <= 1'b1;"): RX_PAUSE,
    # top
    ("rtl/top/domain_reset.sv", "function automatic logic [15:0] any_source(logic [3:0] active_low);"):
        ELABORATION,
    # tx
    ("rtl/tx/tx_link.sv", "request_select[1]: rsp.rdata <= stall_cycles;"):
        "reads of STALL_CYCLES, STALL and unknown tx addresses, which no case makes",
    ("rtl/tx/tx_link.sv", "default:           rsp.rdata <= '0;"):
        "read of an unknown tx address, which no case makes",
}

USED = set()

UNIT_TITLES = {"bridge": "Bridge", "common": "Common cells", "mem": "Record and SDRAM",
               "pix": "Detector", "plan": "Planner", "rx": "Receiver", "top": "Top level",
               "tx": "Move link"}


# Uncovered lines are grouped while no covered line lies between them.
def uncovered_blocks(name, counts):
    source = Path(name).read_text().splitlines()
    blocks = []
    extend = False
    for line in sorted(counts):
        if counts[line] > 0:
            extend = False
            continue
        text = source[line - 1].strip() if line <= len(source) else ""
        if extend and line - blocks[-1]["last"] <= 3:
            blocks[-1]["last"] = line
            blocks[-1]["texts"].append(text)
        else:
            blocks.append({"first": line, "last": line, "texts": [text]})
        extend = True
    for block in blocks:
        keys = [(name, text) for text in block["texts"] if (name, text) in REASONS]
        block["reason"] = REASONS[keys[0]] if keys else None
        USED.update(keys[:1])
    return blocks


def table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{str(cell):<{w}}" for cell, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{w}}" for cell, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


# A case run again in a later folder replaces its earlier run.
def opening(runs, commit, missing):
    logs = {}
    for folder in runs:
        logs.update({log.stem: log for log in folder.glob("*.log")})
    passed = [name for name, log in logs.items()
              if f"CASE {name} PASS" in log.read_text(errors="replace")]
    text = (f"We measured the line coverage of every file under ``rtl/`` with ``make tb-coverage``"
            f" on commit {commit or 'unknown'}. The {len(logs)} short cases ran on both testbench"
            f" models, built with ``--coverage-line`` and the defines of ``make tb``, and"
            f" {'all' if len(passed) == len(logs) else len(passed)} of them passed. The data of"
            f" all cases are merged, and a line counts as covered when any case ran it.")
    late = [name for name, log in logs.items() if "wall-clock time-out" in log.read_text(errors="replace")]
    if late:
        text += (f" {names(late)} ran past the wall-clock limit on a loaded machine and wrote no"
                 " data, so their lines are not counted.")
    unused = [name for name in missing if not instantiated(name)]
    bare = [name for name in missing if name not in unused]
    if bare:
        text += (" Verilator counts no line in files that hold only instances, continuous"
                 " assignments or declarations: " + names(bare) + ".")
    if unused:
        text += " The image instantiates nothing from " + names(unused) + "."
    return "\n".join(textwrap.wrap(text, 79, break_on_hyphens=False, break_long_words=False))


def names(files):
    quoted = [f"``{Path(name).name}``" for name in files]
    return quoted[0] if len(quoted) == 1 else ", ".join(quoted[:-1]) + " and " + quoted[-1]


def instantiated(name):
    found = re.search(r"^\s*module\s+(\w+)", Path(name).read_text(), re.MULTILINE)
    if not found:
        return True
    use = re.compile(rf"^\s*{found[1]}\s*(#|\w+\s*\()", re.MULTILINE)
    return any(use.search(other.read_text()) for other in Path(name).parents[1].rglob("*.sv")
               if other.as_posix() != name)


def write_document(path, files, units, hit, total, note):
    lines = ["Line coverage", "=============", "",
             ".. This file is generated by tb/top/line_coverage.py from the coverage data",
             "   of make tb-coverage. Edit the reasons in that script, not here.", ""]
    lines += [note, ""]
    lines += table(("Unit", "Lines", "Covered", "Percent"),
                   [(unit, units[unit][1], units[unit][0], f"{percent(*units[unit]):.1f}")
                    for unit in sorted(units)]
                   + [("all", total, hit, f"{percent(hit, total):.1f}")])
    lines += ["", "Uncovered lines", "---------------", "",
              "A line counts once however often it runs. The lines below never ran in any",
              "case. A range groups lines with no covered line between them.", ""]
    missing = 0
    for unit in sorted(units):
        rows = []
        for name in sorted(files):
            if unit_of(name) != unit:
                continue
            for block in uncovered_blocks(name, files[name]):
                span = str(block["first"]) if block["first"] == block["last"] \
                    else f"{block['first']}-{block['last']}"
                missing += block["reason"] is None
                code = block["texts"][0][:48].rstrip()
                rows.append((f"{Path(name).name}:{span}", f"``{code}``" if code else "",
                             block["reason"] or "no reason recorded"))
        if not rows:
            continue
        title = UNIT_TITLES.get(unit, unit)
        lines += [title, "~" * len(title), ""]
        lines += table(("Line", "Code", "Reason"), rows)
        lines.append("")
    Path(path).write_text("\n".join(lines).rstrip() + "\n")
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--info", type=Path, required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--min", type=float, default=None)
    parser.add_argument("--doc", type=Path, help="write the coverage document here")
    parser.add_argument("--runs", type=Path, nargs="*", default=[],
                        help="folders of the coverage runs, for the document")
    parser.add_argument("--commit", default="", help="commit that ran, for the document")
    args = parser.parse_args()

    if not args.info.is_file():
        print(f"FAIL no coverage data at {args.info}")
        return 1
    files = rtl_files(read_info(args.info), args.rtl)
    sources = sorted(p.as_posix() for p in Path(args.rtl).rglob("*.sv"))
    missing = [name for name in sources if name not in files]
    stale = [name for name in files if name not in sources]
    if stale:
        print(f"FAIL the coverage data names files that are not in the tree: {' '.join(stale)}")
        return 1

    units = defaultdict(lambda: [0, 0])
    for name in sorted(files):
        total = len(files[name])
        hit = sum(1 for count in files[name].values() if count > 0)
        units[unit_of(name)][0] += hit
        units[unit_of(name)][1] += total
        print(f"{percent(hit, total):6.1f}%  {hit:5d}/{total:<5d} {name}")
    print()
    for unit, (hit, total) in sorted(units.items()):
        print(f"{percent(hit, total):6.1f}%  {hit:5d}/{total:<5d} unit {unit}")

    hit = sum(value[0] for value in units.values())
    total = sum(value[1] for value in units.values())
    for name in missing:
        print(f"NOTE {name} has no line in the coverage data")
    if not total:
        print(f"FAIL no lines under {args.rtl}/")
        return 1
    verdict = "" if args.min is None else " PASS" if percent(hit, total) >= args.min else " FAIL"
    print(f"COVERAGE {percent(hit, total):.1f}% {hit}/{total} lines under {args.rtl}/"
          + (f", minimum {args.min:g}%{verdict}" if args.min is not None else ""))
    if args.doc:
        unexplained = write_document(args.doc, files, units, hit, total,
                                     opening(args.runs, args.commit, missing))
        for name, text in sorted(set(REASONS) - USED):
            print(f"NOTE the reason for {name} '{text}' matches no uncovered line")
        if unexplained:
            print(f"FAIL {unexplained} uncovered blocks in {args.doc} have no reason")
            return 1
    return 1 if verdict == " FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
