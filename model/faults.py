#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# faults.py
# Store model checks against models with faults
# -----------------------------------------------------------------------------
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

# name, settings, text replaced, replacement, failure expected
FAULTS = [
    ("no_flush", {"RIVAL": 1},
     "    flush := !read & current.pending.valid",
     "    flush := false & current.pending.valid",
     'invariant "quiet ports drain" failed'),
    ("room_without_flight", {"RIVAL": 1},
     "          & current.buffer.count + (current.flight.valid ? 1 : 0) < READ_SLOTS",
     "          & current.buffer.count < READ_SLOTS",
     "read buffer overrun"),
    ("no_force", {"RIVAL": 1, "REGION_ROWS": 6, "QUEUE_ENTRIES": 1},
     "    forced := formed & current.queue.count = QUEUE_ENTRIES;",
     "    forced := false;",
     "write queue overrun"),
    ("read_during_force", {"RIVAL": 1, "REGION_ROWS": 6, "QUEUE_ENTRIES": 1},
     "          & !forced;",
     "          & true;",
     "two macro operations in one cycle"),
    ("write_past_queue", {"RIVAL": 1},
     "    write_row := !read & !write_queue & formed;",
     "    write_row := !read & formed;\n    write_queue := write_queue & !formed;",
     'invariant "per-port order, nothing lost or repeated" failed'),
    ("bypass_while_stored", {"RIVAL": 1},
     "      bypass_request[p] := ports[p].beat.valid & !ports[p].stored;",
     "      bypass_request[p] := ports[p].beat.valid;",
     "beat out of order, lost or repeated"),
    ("rebuild_two_words", {"RIVAL": 1},
     "  if ends(first) then\n    beat.size := 1;",
     "  if false then\n    beat.size := 1;",
     "read of undefined value"),
    ("seq_without_start", {"RIVAL": 1},
     "  beat.seq := buffer.slot[0].seq + (starts(first) & buffer.taken ? 1 : 0);",
     "  beat.seq := buffer.slot[0].seq;",
     "out-of-range value into beat.seq"),
    ("flag_without_pending", {"RIVAL": 1},
     "    ports[p].stored := stored_words(ports[p])",
     "    ports[p].stored := (stored_words(ports[p]) & !(ports[p].pending.valid"
     " & ports[p].queue.count + ports[p].region.count + ports[p].buffer.count = 0"
     " & !ports[p].flight.valid & ports[p].hold.kind != hold_store))",
     'invariant "stored flag covers every stored word" failed'),
    ("admission_off", {"RIVAL": 1},
     "    return !state.open & claimed(state) + FRAME_ROWS <= REGION_ROWS;",
     "    return !state.open;",
     'invariant "claimed rows never pass the region" failed'),
    ("no_staging", {"REGION_ROWS": 3, "OUTPUT_FORM": 1},
     "    if current.staging.valid then\n      ports[p].read_reg := current.staging;",
     "    if ports[p].staging.valid then\n      ports[p].read_reg := ports[p].staging;\n"
     "      clear_beat(ports[p].staging);",
     "two read registers loaded at one edge"),
    ("arbiter_skips_two", {"REGION_ROWS": 3, "OUTPUT_FORM": 1},
     "    if !granted & (bypass_request[candidate] | stored_request[candidate]) then",
     "    if !granted & !(stored_request[0] & stored_request[1])"
     " & (bypass_request[candidate] | stored_request[candidate]) then",
     "output idle with two ripe ports"),
]

# The arbiter fault stalls both ports, which the drain check would report first.
WITHOUT_DRAIN = {"arbiter_skips_two"}


def build(model, folder, fault):
    name, settings, old, new, _ = fault
    text = model.read_text()
    if old not in text:
        raise SystemExit(f"{name}: text to replace not found in the model")
    text = text.replace(old, new)
    for setting, value in settings.items():
        text = re.sub(rf"^(  {setting} *: ).*;", rf"\g<1>{value};", text, flags=re.M)
    if name in WITHOUT_DRAIN:
        text = text.replace("  progresses(port, pointer);", "  true;")
    path = folder / f"{name}.m"
    path.write_text(text)
    return path


def check(model, folder, fault):
    name, _, _, _, expected = fault
    source = build(model, folder, fault)
    code = folder / f"{name}.c"
    verifier = folder / name
    log = folder / f"{name}.log"
    subprocess.run(["rumur", "--threads", "1", "--output", str(code), str(source)],
                   check=True, capture_output=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", str(verifier), str(code), "-lpthread"], check=True)
    with log.open("w") as output:
        status = subprocess.run([str(verifier)], stdout=output, stderr=subprocess.STDOUT,
                                timeout=600).returncode
    text = log.read_text()
    found = re.search(r"error trace for the error:\s*\n\s*\n\s*(.*)", text)
    message = found.group(1).strip() if found else "no error"
    states = re.search(r"(\d+) states, (\d+) rules fired", text)
    caught = status != 0 and expected in message
    return name, caught, message, states.group(1) if states else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", type=pathlib.Path, required=True)
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    arguments.build.mkdir(parents=True, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda fault: check(arguments.model, arguments.build, fault), FAULTS))

    missed = 0
    for name, caught, message, states in results:
        print(f"{name:<22} {'caught' if caught else 'MISSED':<7} {states:>8} states  {message}")
        missed += not caught
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
