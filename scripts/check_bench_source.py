#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))
import kemenche_model as km

ALL_SLOTS = km.slot_mask(1, 80)
TEN_SLOTS = km.slot_mask(1, 10)
FORTY_SLOTS = km.slot_mask(31, 70)

KIND_DATA = 0
FATE_MUST_ARRIVE = 0
FATE_MUST_DROP = 2

# Each case drives the bench's own otu_source the way the bench test of the same name does.
# frames: frames dumped; traffic: frames in which packets are fed; warm: the first frame whose
# packets must arrive; windows: frames whose packets a deliberate disturbance may cut. At
# P = 1 lane 0 locks on its own phase-0 marker in frame 7 and starts at the next one, in
# frame 11. The sink is in sync from frame 14 at 80 slots, and two frames later at 10 slots,
# where an ODUflex frame takes about one OTU4 frame.
CASES = {
    "resize": dict(period=1, warm=16, mask=TEN_SLOTS, rate=1899.62, first_omfi=0, frames=60, traffic=(12, 44),
                   resize=True, windows=[], expect=dict(RESIZE_COUNT=2, RESIZE_ALARM=0, CM_ALARM=0, LCR_CRC_ERRORS=0,
                                           BWR_CRC_ERRORS=0, JC_UNCORRECTABLE=0, ODU_OOF_COUNT=0,
                                           GFP_SYNC_LOSS=0)),
    "gfp": dict(period=1, warm=14, mask=ALL_SLOTS, rate=15196.96, first_omfi=0, frames=44, traffic=(12, 30),
                windows=[(18, 19), (22, 24)], expect=dict(GFP_THEC_ERRORS=41, GFP_PFCS_ERRORS=1, GFP_MGMT_FRAMES=42,
                                                          GFP_TYPE_DROPS=43, GFP_CHEC_ERRORS=41, GFP_SYNC_LOSS=4,
                                                          ODU_OOF_COUNT=2, ERROR_DROPS=1)),
    "framer": dict(period=1, warm=14, mask=ALL_SLOTS, rate=15196.96, first_omfi=0, frames=50, traffic=(12, 44),
                   windows=[(29, 45)], expect=dict(JC_CORRECTED=2, JC_UNCORRECTABLE=1, CM_ALARM=0)),
    "standard": dict(period=80, mask=FORTY_SLOTS, rate=7599.0, first_omfi=48, frames=72, traffic=(40, 66),
                     windows=[], expect=dict(RESIZE_ALARM=0, JC_UNCORRECTABLE=0, ODU_OOF_COUNT=0,
                                             GFP_SYNC_LOSS=0, BWR_CRC_ERRORS=0)),
}

# bench tests without deliberate disturbances, the case that describes their source and the
# frames to dump, which cover the bench's bring-up and register polling
BENCH_TESTS = {"resize": ("resize", 80), "standard": ("standard", 200)}

DRIVER = r"""
`timescale 1ns/1ps
module source_dump;
  import kemenche_tb_pkg::*;

  otu_source source;
  string scenario;
  int frames;
  int traffic_first;
  int traffic_last;
  int next_id;
  int resize_frame;
  int unsigned noise;
  bit [79:0] all_slots;
  bit [79:0] ten_slots;
  bit [79:0] forty_slots;

  function automatic int unsigned next_random();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  function automatic void add(packet p);
    source.pending.push_back(p);
  endfunction

  function automatic packet data_packet(int length, int pcp);
    packet p;
    p = make_packet(next_id, length, pcp, 1'b1, 5);
    next_id++;
    return p;
  endfunction

  function automatic void special_frames();
    packet p;
    p = data_packet(100, 3);
    p.bad_thec = 1'b1;
    p.fate = FATE_MUST_DROP;
    add(p);
    p = data_packet(300, 5);
    p.pfi = 1'b1;
    add(p);
    p = data_packet(300, 5);
    p.pfi = 1'b1;
    p.bad_pfcs = 1'b1;
    p.fate = FATE_MUST_DROP;
    add(p);
    p = data_packet(64, 5);
    p.pfi = 1'b1;
    add(p);
    p = new();
    p.kind = KIND_MANAGEMENT;
    for (int i = 0; i < 40; i++)
      p.data.push_back(8'(i * 7 + 3));
    add(p);
    p = data_packet(80, 2);
    p.upi = 8'h02;
    p.fate = FATE_MUST_DROP;
    add(p);
    p = data_packet(MAX_PAYLOAD_INFORMATION + 1, 1);
    p.fate = FATE_MUST_DROP;
    add(p);
    add(data_packet(MAX_PAYLOAD_INFORMATION, 1));
    p = new();
    p.kind = KIND_CONTROL;
    p.control_length = 2;
    add(p);
    p = new();
    p.kind = KIND_MANAGEMENT;
    for (int i = 0; i < 24; i++)
      p.data.push_back(8'(i * 7 + 3));
    add(p);
    add(data_packet(200, 4));
  endfunction

  function automatic void actions(int n);
    packet p;
    case (scenario)
      "resize": if (n == resize_frame) source.start_resize(all_slots);
      "gfp": begin
        if (n == 14) special_frames();
        if (n == 18) begin
          p = data_packet(200, 4);
          p.bad_chec = 1'b1;
          p.fate = FATE_MAY_DROP;
          add(p);
        end
        if (n == 22) source.odu_fas_error_frames = 6;
        // as the bench does, the ODUflex MFAS is forced so that MFAS 0, where PT is read, follows soon
        if (n == 26) begin
          source.payload_type = 8'h06;
          source.odu_mfas = 8'hFE;
        end
        if (n == 28) begin
          source.payload_type = 8'h05;
          source.odu_mfas = 8'hFE;
        end
        // after the traffic, the packet cut one byte before the end of its pFCS, then the bursts
        if (n == 32) begin
          p = data_packet(64, 1);
          p.pfi = 1'b1;
          p.spill = 1;
          p.fate = FATE_MUST_DROP;
          add(p);
          source.spill_frame = source.odu_frames + 4;
          source.odu_frame_plan = '{0, 1, 1, 1, 1, 1};
        end
        if (n == 38) begin
          p = new();
          p.kind = KIND_RAW;
          for (int i = 0; i < 40; i++) begin
            repeat (4)
              p.data.push_back(8'h00);
            p.data.push_back(8'hB6);
            p.data.push_back(8'hAB);
            p.data.push_back(8'h31);
            p.data.push_back(8'hE0);
          end
          add(p);
          for (int burst = 1; burst < 4; burst++)
            for (int i = 0; i < 40; i++) begin
              p = new();
              p.fate = FATE_MUST_DROP;
              p.bad_thec = burst == 1;
              p.kind = burst == 2 ? KIND_MANAGEMENT : KIND_DATA;
              p.upi = burst == 3 ? 8'h02 : 8'h01;
              add(p);
            end
        end
      end
      "framer": begin
        if (n == 12) begin
          source.ramp_from = source.rate;
          source.ramp_to = source.rate * 0.6;
          source.ramp_index = 0;
          source.ramp_periods = 8;
        end
        if (n == 16) source.jc_flip_bits = 24'h000400;
        if (n == 20) source.jc_flip_bits = 24'h000001;
        if (n == 30) source.jc_flip_bits = 24'h030000;
      end
      default: ;
    endcase
    if (n >= traffic_first && n <= traffic_last)
      while (source.pending.size() < 12)
        add(data_packet(64 + next_random() % 537, next_random() % 8));
  endfunction

  initial begin
    logic [63:0] word;
    packet p;
    string text;
    all_slots = '1;
    ten_slots = '0;
    for (int i = 0; i < 10; i++)
      ten_slots[i] = 1'b1;
    forty_slots = '0;
    for (int i = 30; i < 70; i++)
      forty_slots[i] = 1'b1;
    noise = 32'h2545_F491;
    next_id = 1;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "resize";
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("traffic_first=%d", traffic_first));
    void'($value$plusargs("traffic_last=%d", traffic_last));
    resize_frame = 16;
    void'($value$plusargs("resize_frame=%d", resize_frame));
    source = new();
    source.default_fate = FATE_MUST_ARRIVE;
    case (scenario)
      "gfp", "framer": source.configure(1, all_slots, 15196.96, 8'd201, 0);
      "standard": source.configure(80, forty_slots, 7599.0, 8'd201, 48);
      default: source.configure(1, ten_slots, 1899.62, 8'd201, 0);
    endcase
    for (int n = 0; n < frames; n++) begin
      actions(n);
      for (int w = 0; w < LANE_WORDS_PER_FRAME; w++)
        for (int lane = 0; lane < 4; lane++) begin
          word = source.lane_word(lane, longint'(n) * LANE_WORDS_PER_FRAME + w);
          $display("LANEWORD %0d %0d %h", lane, n * LANE_WORDS_PER_FRAME + w, word);
        end
      while (source.sent.size() > 0) begin
        p = source.sent.pop_front();
        text = "";
        foreach (p.data[i])
          text = {text, $sformatf("%02x", p.data[i])};
        $display("SENT %0d %0d %0d %0d %s", n, p.kind, p.fate, p.data.size(), text);
      end
    end
    $display("DUMP DONE");
    $finish;
  end
endmodule
"""


def run(command, log, cwd=None, timeout=3600):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def build(sources, top, folder, threads):
    # the build is kept while the sources and options are unchanged
    digest = hashlib.sha256()
    for source in sources:
        digest.update(Path(source).read_bytes())
    digest.update(" ".join(map(str, [top, threads])).encode())
    stamp = folder / "inputs.sha256"
    binary = folder / "obj" / f"V{top}"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", str(folder / "obj"), *map(str, sources)]
    status = run(command, folder / "build.log")
    if status != 0:
        print(f"FAIL the build of {top} stopped (exit {status}), see {folder / 'build.log'}")
        tail = (folder / "build.log").read_text().splitlines()[-15:]
        print("\n".join("  " + line for line in tail))
        return None
    stamp.write_text(digest.hexdigest())
    return binary


def parse_dump(path):
    words = [dict() for _ in range(4)]
    sent = []
    problems = []
    for number, line in enumerate(open(path, errors="replace"), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "LANEWORD":
            try:
                words[int(fields[1])][int(fields[2])] = int(fields[3], 16)
            except (ValueError, IndexError):
                problems.append(f"line {number}: {line.strip()}")
        elif fields[0] == "SENT":
            try:
                frame, kind, fate, length = map(int, fields[1:5])
                data = bytes.fromhex(fields[5]) if len(fields) > 5 else b""
                if len(data) != length:
                    raise ValueError
                sent.append(dict(frame=frame, kind=kind, fate=fate, data=data))
            except (ValueError, IndexError):
                problems.append(f"line {number}: {line.strip()[:80]}")
    return words, sent, problems


def lanes_from_words(words):
    count = min(len(lane) for lane in words)
    lanes = []
    for lane in words:
        values = np.array([lane.get(index, 0) for index in range(count)], dtype=">u8")
        lanes.append(values.view(np.uint8).reshape(count, 8).copy())
    return lanes


def decode(case, lanes):
    sink = km.Sink(case["period"], case["mask"])
    marks = {}

    # register writes of the bench's resize test
    sink.resize.ts_mask_new = ALL_SLOTS if case.get("resize") else case["mask"]

    def registers(sink):
        frame = len(sink.trace)
        state = sink.resize.state
        if case.get("resize") and state == km.RAMP_UP and sink.gmp.mask == ALL_SLOTS:
            sink.resize.ts_mask_new = TEN_SLOTS
        if state == km.ADD and "add" not in marks:
            marks["add"] = frame
        if state == km.REMOVE:
            marks["remove"] = frame
        if state == km.IDLE and "remove" in marks and "end" not in marks:
            marks["end"] = frame
            marks["position"] = sink.position
            marks["counters"] = sink.counters()
            marks["unexpected"] = list(sink.resize.unexpected)
            marks["packets"] = len(sink.gfp.packets)

    locked = sink.run(lanes, registers)
    return sink, locked, marks


def compare(case, received, sent, last_frame):
    findings = []
    data = [entry for entry in sent if entry["kind"] == KIND_DATA]
    position = {entry["data"]: index for index, entry in enumerate(data)}
    in_window = lambda entry: any(first <= entry["frame"] <= last for first, last in case["windows"])
    warm = case.get("warm", case["traffic"][0])
    cursor = 0
    unknown = 0
    delivered = set()
    for packet in received:
        index = position.get(packet)
        if index is None:
            unknown += 1
            continue
        if index < cursor:
            findings.append(f"packet {km.packet_number(packet)} decoded out of order")
        cursor = max(cursor, index + 1)
        delivered.add(index)
    lost = [entry for index, entry in enumerate(data) if index not in delivered
            and entry["fate"] == FATE_MUST_ARRIVE and entry["frame"] >= warm and not in_window(entry)
            and entry["frame"] <= last_frame - 4]
    wrongly = [entry for index, entry in enumerate(data) if index in delivered and entry["fate"] == FATE_MUST_DROP]
    if lost:
        findings.append(f"{len(lost)} packets that the bench expects to arrive are not decoded by the model,"
                        f" first sent in frame {lost[0]['frame']}")
    if wrongly:
        findings.append(f"{len(wrongly)} packets that the bench expects to be dropped are decoded by the model")
    if unknown and not case["windows"]:
        findings.append(f"{unknown} decoded packets were never sent")
    return findings, len(received), unknown


def check_case(name, case, dump):
    words, sent, problems = parse_dump(dump)
    findings = []
    if problems:
        findings.append(f"{len(problems)} dump lines not understood, first: {problems[0]}")
    if min(len(lane) for lane in words) < 4 * km.LANE_CYCLE:
        return [f"only {min(len(lane) for lane in words)} lane words per lane in the dump"], {}
    if not sent:
        findings.append("no SENT lines in the dump")
    lanes = lanes_from_words(words)
    sink, locked, marks = decode(case, lanes)
    if not locked:
        return findings + [f"the model could not lock the lanes (phase 0 at {sink.lane_starts})"], {}
    counters = sink.counters()
    unexpected = sink.resize.unexpected
    packets = [packet for _, packet in sink.gfp.packets]
    last_frame = min(case["frames"], len(lanes[0]) // km.FRAME_WORDS)
    notes = []

    # The bench's resize run goes on with a deliberate NORM in IDLE and a step of Cm, which
    # the model flags as it must, so only the resize itself is compared.
    if case.get("resize_only"):
        if "counters" not in marks:
            return findings + ["the model never returned to IDLE after the resize"], {}
        after = {name: value - marks["counters"][name] for name, value in counters.items()
                 if value != marks["counters"][name] and name not in ("PERIOD_COUNT", "GFP_PACKETS")}
        notes.append(f"after the resize (frame {marks['position']}): counters {after}, messages "
                     f"{unexpected[len(marks['unexpected']):]}")
        counters = marks["counters"]
        unexpected = marks["unexpected"]
        packets = packets[:marks["packets"]]
        last_frame = marks["position"]

    for counter, value in case["expect"].items():
        if counters[counter] != value:
            findings.append(f"{counter} {counters[counter]} in the model, the bench expects {value}")
    if unexpected:
        findings.append(f"unexpected resize messages {unexpected}")
    packet_findings, received, corrupted = compare(case, packets, sent, last_frame)
    findings += packet_findings
    result = dict(received=received, corrupted=corrupted, notes=notes, pt_seen=sorted(sink.odu.pt_seen),
                  sent=sum(1 for entry in sent if entry["kind"] == KIND_DATA and entry["frame"] <= last_frame),
                  counters=counters)
    if name == "resize":
        periods = marks.get("end", 0) - marks.get("add", 0) + 1
        result["periods"] = periods
        if periods != 23:
            findings.append(f"the model went from ADD back to IDLE in {periods} periods, not 23")
        if sink.resize.states_seen != set(range(10)):
            findings.append(f"resize states seen {sorted(sink.resize.states_seen)}")
    if name == "gfp" and 0x06 not in sink.odu.pt_seen:
        findings.append("PT 0x06 never read: the PSI is read at ODUflex MFAS 0 only")
    if name == "gfp" and (sink.odu.payload_type != km.PT_GFP or sink.odu.pt_mismatch):
        findings.append(f"PT {sink.odu.payload_type:02X} read last, the source went back to 05")
    return findings, result


def source_mode(arguments, folder):
    folder.mkdir(parents=True, exist_ok=True)
    driver = folder / "source_dump.sv"
    driver.write_text(DRIVER.lstrip())
    binary = build([ROOT / "tb" / "kemenche_tb_pkg.sv", driver], "source_dump", folder, arguments.threads)
    if binary is None:
        return 1
    failures = 0
    for name in arguments.case or sorted(CASES):
        case = CASES[name]
        dump = folder / f"{name}.dump"
        plusargs = [f"+scenario={name}", f"+frames={case['frames']}", f"+traffic_first={case['traffic'][0]}",
                    f"+traffic_last={case['traffic'][1]}"]
        status = run([str(binary), *plusargs], dump, timeout=900)
        if status != 0 or "\nDUMP DONE\n" not in dump.read_text(errors="replace"):
            print(f"FAIL {name}: the dump stopped (exit {status}), see {dump}")
            failures += 1
            continue
        findings, result = check_case(name, case, dump)
        report(name, findings, result)
        failures += bool(findings)
    return 1 if failures else 0


def bench_mode(arguments, folder):
    rtl = sorted((ROOT / "rtl").glob("*.sv"))
    if not (ROOT / "rtl" / "kemenche_gdm.sv").exists():
        print("FAIL the RTL is not ready: rtl/kemenche_gdm.sv is missing")
        return 1
    sources = [ROOT / "tb" / "kemenche_tb_pkg.sv", *sorted((ROOT / "tb" / "macros").glob("*.v")),
               *sorted((ROOT / "tb" / "cells").glob("*.sv")), *rtl, ROOT / "tb" / "kemenche_gdm_tb.sv"]
    bench_text = (ROOT / "tb" / "kemenche_gdm_tb.sv").read_text() + (ROOT / "tb" / "kemenche_tb_pkg.sv").read_text()
    if "dump_lanes" not in bench_text or "LANEWORD" not in bench_text or "SENT" not in bench_text:
        print("FAIL the bench prints no lane words or sent packets: it needs +dump_lanes=N with LANEWORD and SENT"
              " lines (run with --source to check its source model without the RTL)")
        return 1
    folder.mkdir(parents=True, exist_ok=True)
    binary = build(sources, "kemenche_gdm_tb", folder, arguments.threads)
    if binary is None:
        return 1
    failures = 0
    for name in arguments.case or sorted(BENCH_TESTS):
        if name not in BENCH_TESTS:
            print(f"FAIL {name}: no comparison is defined for this bench test")
            failures += 1
            continue
        base, frames = BENCH_TESTS[name]
        case = dict(CASES[base], frames=frames)
        dump = folder / f"{name}.dump"
        status = run([str(binary), f"+test={name}", f"+dump_lanes={case['frames'] * km.FRAME_WORDS}"], dump,
                     timeout=1800)
        if status is None:
            print(f"FAIL {name}: the bench timed out")
            failures += 1
            continue
        # the bench's own start of traffic and resize follow its register polling, so only
        # the outcome that needs no timing is compared
        case["traffic"] = (0, case["frames"])
        case["warm"] = 0
        case["resize_only"] = bool(case.get("resize"))
        findings, result = check_case(name, case, dump)
        report(name, findings, result)
        failures += bool(findings)
    return 1 if failures else 0


def report(name, findings, result):
    if result:
        line = f"{result['received']} packets decoded of {result['sent']} sent"
        if result.get("corrupted"):
            line += f", {result['corrupted']} corrupted"
        if "periods" in result:
            line += f", {result['periods']} periods from ADD to IDLE"
        selected = {key: value for key, value in result["counters"].items() if value and key != "PERIOD_COUNT"}
        line += f", PT read {['%02X' % value for value in result['pt_seen']]}, counters {selected}"
        print(f"  {name}: {line}")
        for note in result["notes"]:
            print(f"  {name}: {note}")
    for finding in findings:
        print(f"  {name}: {finding}")
    print(f"{'FAIL' if findings else 'PASS'} {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", action="store_true",
                        help="dump the bench's source model alone, without the RTL")
    parser.add_argument("--case", action="append", help="one case or bench test (repeatable)")
    parser.add_argument("--build", default=str(ROOT / "build" / "model"))
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    arguments = parser.parse_args()
    folder = Path(arguments.build) / ("source" if arguments.source else "bench")
    if arguments.source:
        return source_mode(arguments, folder)
    return bench_mode(arguments, folder)


if __name__ == "__main__":
    sys.exit(main())
