#!/usr/bin/env python3
import os
import re
import sys

NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
FLAT_SESSIONS = [f"{mode} {corner}" for mode in ("400g", "200g", "shift") for corner in ("slow", "fast")]
CLOCK_SESSIONS = [f"{mode} {corner}" for mode in ("400g", "200g") for corner in ("slow", "fast")]


class Unread(Exception):
    pass


def built(lines):
    return True, "built"


def verdict(lines):
    found = [line for line in lines if line.startswith("SIGNOFF ")]
    if not found:
        raise Unread("no verdict line")
    match = re.match(r"SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR) ", found[-1])
    if not match:
        raise Unread(f"unread verdict line: {found[-1]}")
    figures = {}
    for line in lines:
        if line.startswith("figures:"):
            figures.update(item.split("=", 1) for item in line.split()[1:] if "=" in item)
    slack = []
    for name in ("setup", "hold"):
        value = figures.get(f"{name}_slack_ns")
        if value is not None:
            if not re.fullmatch(NUMBER, value):
                raise Unread(f"unread figure {name}_slack_ns={value}")
            slack.append(f"{name} {1000 * float(value):+.1f} ps")
    text = found[-1] if not slack else f"{found[-1]}\n{'':22}{', '.join(slack)}"
    return match.group(1) == "PASS", text


def scan(lines):
    if "scan shift: PASS" not in lines:
        raise Unread("no line 'scan shift: PASS'")
    for line in lines:
        match = re.fullmatch(r"shifted (\d+) cycles on (\d+) chains, (\d+) scan flops in the netlist", line)
        if match:
            return True, f"{match.group(2)} chains, {match.group(3)} scan flops shifted"
    raise Unread("no line with the chains shifted")


def four_state(lines):
    if "four-state: PASS" not in lines:
        raise Unread("no line 'four-state: PASS'")
    known = [line for line in lines if re.fullmatch(r"  \S+: known in all \d+ samples", line)]
    if not known:
        raise Unread("no control output listed")
    return True, f"{len(known)} control outputs known after reset"


def flat(lines):
    sessions = {}
    macro_note = ""
    for line in lines:
        if not re.match(r"(400g|200g|shift) (slow|fast):", line):
            continue
        match = re.match(rf"(\S+ \S+): setup ({NUMBER}) ps.*; hold ({NUMBER}) ps", line)
        if not match or match.group(1) in sessions:
            raise Unread(f"unread session line: {line}")
        sessions[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        if "macro paths not searched" in line:
            macro_note = ", shift without the macro paths"
    missing = [session for session in FLAT_SESSIONS if session not in sessions]
    if missing:
        raise Unread(f"no figures for {', '.join(missing)}")
    setup = min((value[0], session) for session, value in sessions.items())
    hold = min((value[1], session) for session, value in sessions.items())
    text = f"setup {setup[0]:+.1f} ps ({setup[1]}), hold {hold[0]:+.1f} ps ({hold[1]}){macro_note}"
    return setup[0] >= 0 and hold[0] >= 0, text


def clocks(lines):
    sessions = {}
    session = None
    missed = 0
    for line in lines:
        if re.match(r"(mode|corner) ", line):
            key, value = line.split(None, 1)
            if key == "mode":
                session = value
            elif session is not None and " " not in session:
                session = f"{session} {value}"
                sessions[session] = {}
        elif line.startswith("missed "):
            missed += 1
        elif re.match(r"(core_clk_skew|port_clk_\d_insertion_max|port_clk_\d_skew)_ps \S", line):
            key, value = line.split(" ", 1)
            if not re.fullmatch(NUMBER, value) or session not in sessions:
                raise Unread(f"unread figure line: {line}")
            sessions[session][key] = float(value)
    missing = [name for name in CLOCK_SESSIONS if name not in sessions or len(sessions[name]) != 17]
    if missing:
        raise Unread(f"no full figures for {', '.join(missing)}")

    def worst(pattern):
        return max((value, name) for name, figures in sessions.items()
                   for key, value in figures.items() if re.fullmatch(pattern, key))

    core = worst(r"core_clk_skew_ps")
    insertion = worst(r"port_clk_\d_insertion_max_ps")
    skew = worst(r"port_clk_\d_skew_ps")
    text = (f"core_clk skew {core[0]:.1f} ps ({core[1]}), port_clk insertion {insertion[0]:.1f} ps ({insertion[1]}),"
            f" port_clk skew {skew[0]:.1f} ps, {missed} targets missed")
    return missed == 0, text


def channels(lines):
    widest = [line for line in lines if line.startswith("channel_widest_um")]
    counted = [line for line in lines if re.match(r"channels \d+$", line)]
    if len(widest) != 1 or not re.fullmatch(rf"channel_widest_um ({NUMBER})", widest[0]) or len(counted) != 1:
        raise Unread("no channel figures")
    missed = [line for line in lines if line.startswith("missed ")]
    return not missed, f"widest {widest[0].split()[1]} um of {counted[0].split()[1]} channels, {len(missed)} over the limit"


def rate_switch(lines):
    if "top-rate-switch-sim: PASS" not in lines:
        raise Unread("no line 'top-rate-switch-sim: PASS'")
    for line in lines:
        match = re.search(r"note: (\d+) rate switches in (\d+) core_clk cycles", line)
        if match:
            return True, f"{match.group(1)} rate switches in {match.group(2)} core_clk cycles, zero delay"
    raise Unread("no count of rate switches")


STEPS = [
    ("port-build", built),
    ("port-signoff", verdict),
    ("top-build", built),
    ("top-signoff", verdict),
    ("port-scan-sim", scan),
    ("top-scan-sim", scan),
    ("four-state-sim", four_state),
    ("top-flat-timing", flat),
    ("top-clock-report", clocks),
    ("top-channels", channels),
    ("top-rate-switch-sim", rate_switch),
]


def judge(path, parse):
    if not os.path.isfile(path):
        return False, "no log"
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if lines and lines[-1] == "step not run":
        return False, lines[0] if len(lines) > 1 else "not run"
    if not lines or not re.fullmatch(r"step exit \d+", lines[-1]):
        return False, "the step did not end"
    status = int(lines[-1].split()[-1])
    body = lines[:-1]
    try:
        passed, text = parse(body)
    except Unread as error:
        passed, text = False, str(error)
    if status:
        last = next((line.strip() for line in reversed(body) if line.strip()), "")
        parts = [f"exit {status}"] + ([text] if parse is not built else [])
        if last not in text:
            parts.append(f"last line: {last}")
        return False, "; ".join(parts)
    return passed, text


def main():
    logs = sys.argv[1]
    failed = 0
    print(f"signoff summary, {logs}")
    for name, parse in STEPS:
        passed, text = judge(os.path.join(logs, f"{name}.log"), parse)
        failed += not passed
        print(f"{name:<20}  {'PASS' if passed else 'FAIL'}  {text}")
    print(f"signoff: {'PASS' if not failed else f'FAIL, {failed} of {len(STEPS)} steps'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
