#!/usr/bin/env python3
"""Corner order of a partition's timing views.

Reads the slow, typical and fast Liberty views of one partition (as written by
the flow, one corner a session) and compares every delay arc across them: the
smallest and the largest entry of each arc's cell_rise / cell_fall tables must
each be strictly larger at slow than at typical, and at typical than at fast. A fast view that
was written with the slow libraries loaded carries the slow delays and hides
hold misses at the level above; this check fails on it.

It prints the range of clock-to-output delays of each corner (smallest to
largest table entry) and fails (exit 1)
on an arc out of order, an arc missing from a view, a view without arcs, or a
file that cannot be read or parsed.

usage: check_lib_corners.py SLOW.lib TYPICAL.lib FAST.lib
"""
import re
import sys

TABLES = ("cell_rise", "cell_fall")


def fail(msg):
    print("lib-corners: FAIL: " + msg)
    sys.exit(1)


def tokens(text):
    # Groups: name with (args) and an opening brace, a closing brace, or an attribute.
    pat = re.compile(r'\s*(?:([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{|(\})|([A-Za-z_][\w]*)\s*:\s*("[^"]*"|[^;]*);'
                     r'|([A-Za-z_][\w]*)\s*\(((?:"[^"]*"|[^;{])*)\)\s*;)', re.S)
    pos = 0
    n = len(text)
    while True:
        # comments and line continuations
        while pos < n:
            m = re.compile(r'\s+|/\*.*?\*/|\\\n', re.S).match(text, pos)
            if not m or m.end() == pos:
                break
            pos = m.end()
        if pos >= n:
            return
        m = pat.match(text, pos)
        if not m:
            fail("cannot parse near: %r" % text[pos:pos + 80])
        pos = m.end()
        yield m


def arcs(path):
    try:
        text = open(path).read()
    except OSError as e:
        fail("cannot read %s: %s" % (path, e))
    stack = []  # (group, arg, attrs)
    out = {}
    unit = ""
    for m in tokens(text):
        if m.group(1):
            stack.append([m.group(1), m.group(2).strip().strip('"'), {}])
        elif m.group(3):
            if not stack:
                fail("%s: unbalanced brace" % path)
            group, arg, attrs = stack.pop()
            if group in TABLES and len(stack) >= 3 and stack[-1][0] == "timing":
                vals = attrs.get("values")
                if vals is None:
                    fail("%s: table %s without values" % (path, group))
                nums = [float(x) for x in re.findall(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?', vals)]
                if not nums:
                    fail("%s: table %s with no numbers" % (path, group))
                timing = stack[-1][2]
                pin = stack[-2][1]
                cell = next((g[1] for g in reversed(stack) if g[0] == "cell"), "")
                key = (cell, pin, timing.get("related_pin", "").strip('"'),
                       timing.get("timing_type", "combinational").strip('"'),
                       timing.get("timing_sense", "").strip('"'), timing.get("when", "").strip('"'), group)
                old = out.get(key, (float("inf"), float("-inf")))
                out[key] = (min(min(nums), old[0]), max(max(nums), old[1]))
        elif m.group(4):
            if stack:
                stack[-1][2][m.group(4)] = m.group(5).strip()
                if m.group(4) == "time_unit" and len(stack) == 1:
                    unit = m.group(5).strip().strip('"')
        else:
            if stack:
                stack[-1][2][m.group(6)] = m.group(7)
    if stack:
        fail("%s: unclosed group %s" % (path, stack[-1][0]))
    if not out:
        fail("%s: no delay arcs" % path)
    return out, unit


def main():
    if len(sys.argv) != 4:
        fail("usage: check_lib_corners.py SLOW.lib TYPICAL.lib FAST.lib")
    names = ("slow", "typical", "fast")
    read = [arcs(p) for p in sys.argv[1:]]
    views = [v for v, _ in read]
    units = [u for _, u in read]
    if len(set(units)) != 1:
        fail("the views' time units differ: %s" % ", ".join(units))
    keys = set(views[0])
    for name, v in zip(names, views):
        if set(v) != keys:
            fail("%s view has arcs %d, slow has %d; they differ, e.g. %s" % (
                name, len(v), len(keys), sorted(set(v) ^ keys)[:1]))
    bad = []
    for k in sorted(keys):
        s, t, f = (v[k] for v in views)
        # both the smallest and the largest entry of the arc's tables
        if not (s[0] > t[0] > f[0] and s[1] > t[1] > f[1]):
            bad.append((k, s, t, f))
    for name, v in zip(names, views):
        c2q = [x for k, x in v.items() if k[3] in ("rising_edge", "falling_edge")]
        if c2q:
            print("lib-corners: %-7s %4d arcs, clock-to-output %.4g to %.4g %s over the tables of %d arcs" % (
                name, len(v), min(x[0] for x in c2q), max(x[1] for x in c2q), units[0].lstrip("1"), len(c2q)))
        else:
            print("lib-corners: %-7s %4d arcs, no clock-to-output arc" % (name, len(v)))
    if bad:
        for k, s, t, f in bad[:10]:
            print("lib-corners: out of order %s: slow %.4g to %.4g, typical %.4g to %.4g, fast %.4g to %.4g" % (
                (k,) + s + t + f))
        fail("%d of %d arcs not slower at slow than at typical and at typical than at fast" % (len(bad), len(keys)))
    print("lib-corners: PASS, %d arcs in order slow > typical > fast" % len(keys))


if __name__ == "__main__":
    main()
