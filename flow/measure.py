#!/usr/bin/env python3
"""Run a command and append its wall time and peak memory to a table.

    measure.py TABLE NAME COMMAND [ARGUMENT ...]

Each run appends one line to TABLE: the stage or run's name, the start time
(UTC), the wall time in minutes, the peak resident memory in GB of the largest
process of the command's tree, and the exit status. A run that is killed with
the session writes no line, so a stage that was resumed shows only its last,
whole run. The command's exit status is passed on.
"""
import datetime
import os
import signal
import subprocess
import sys
import time

if len(sys.argv) < 4:
    sys.exit("usage: measure.py TABLE NAME COMMAND [ARGUMENT ...]")
table, name, command = sys.argv[1], sys.argv[2], sys.argv[3:]

start = time.monotonic()
started = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M")
try:
    process = subprocess.Popen(command)
except OSError as error:
    sys.exit(f"measure: {command[0]}: {error}")

# Signals that end make end the command too.
for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
    signal.signal(number, lambda received, frame: process.send_signal(received))

while True:
    try:
        _, status, usage = os.wait4(process.pid, 0)
        break
    except ChildProcessError:
        sys.exit("measure: the command's status was lost")
    except InterruptedError:
        continue

code = os.waitstatus_to_exitcode(status)
minutes = (time.monotonic() - start) / 60
# ru_maxrss is in kB on Linux, and wait4 gives the largest of the command and
# the descendants that it waited for.
peak_gb = usage.ru_maxrss / 1024 / 1024

os.makedirs(os.path.dirname(os.path.abspath(table)), exist_ok=True)
new = not os.path.exists(table)
with open(table, "a") as stream:
    if new:
        stream.write(f"{'run':<24} {'started (UTC)':<16} {'minutes':>8} {'peak GB':>8} {'exit':>5}\n")
    stream.write(f"{name:<24} {started:<16} {minutes:8.1f} {peak_gb:8.1f} {code:5d}\n")

sys.exit(code if code >= 0 else 128 - code)
