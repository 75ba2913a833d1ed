# -----------------------------------------------------------------------------
# openroad_sessions.py
# OpenROAD sessions side by side for the checks
# -----------------------------------------------------------------------------

import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def pdk_root():
    """The kit's folder, once the kit and OpenROAD are known to be there."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    return root


def run_sessions(scripts, build, timeout, threads=None, cwd=ROOT, env=None):
    """Runs each script in a session of its own, all at once, and returns the logs' text by label."""
    options = ["-threads", str(threads)] if threads else []
    sessions = {}
    for label, script in scripts.items():
        log = open(os.path.join(build, f"{label}.log"), "w")
        sessions[label] = (subprocess.Popen(["openroad", "-no_splash", *options, "-exit", script], stdout=log,
                                            stderr=subprocess.STDOUT, cwd=cwd, env=env), log)
    logs = {}
    for label, (process, log) in sessions.items():
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"the {label} session ran over {timeout} s")
        log.close()
        if process.returncode != 0:
            fail(f"the {label} session exited with {process.returncode} (log {build}/{label}.log)")
        logs[label] = open(os.path.join(build, f"{label}.log")).read()
    return logs


def finish(start, failures, passed):
    print(f"run time             {time.time() - start:.0f} s")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS  {passed}")
