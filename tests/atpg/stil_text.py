import re

CHAIN = re.compile(r'ScanChain\s+"([^"]*)"\s*\{(.*?)\}', re.S)


def chains_of(text):
    """Each chain: name, length, ScanIn and ScanOut signals, inversion, clock, cell names and the
    inversion flag before each, and the trailing flag."""
    start = text.find("ScanStructures")
    if start < 0:
        raise SystemExit("stil_text.py: no ScanStructures block")
    result = []
    for name, body in CHAIN.findall(text[start:text.find("Procedures", start)]):
        def field(keyword, pattern=r'"([^"]*)"'):
            match = re.search(keyword + r"\s+" + pattern, body)
            if not match:
                raise SystemExit(f"stil_text.py: chain {name} has no {keyword}")
            return match.group(1)
        lists = re.findall(r"ScanCells\s+(.*?);", body, re.S)
        if len(lists) != 1:
            raise SystemExit(f"stil_text.py: chain {name} has {len(lists)} ScanCells lists")
        cells, flags = [], []
        pending = 0
        for item in re.findall(r'!|"[^"]*"', lists[0]):
            if item == "!":
                pending = 1
            else:
                cells.append(item.strip('"'))
                flags.append(pending)
                pending = 0
        result.append({"name": name, "length": int(field("ScanLength", r"(\d+)")), "in": field("ScanIn"),
                       "out": field("ScanOut"), "inversion": int(field("ScanInversion", r"(\d)")),
                       "clock": field("ScanMasterClock"), "cells": cells, "flags": flags, "tail": pending})
    if not result:
        raise SystemExit("stil_text.py: no scan chain")
    return result
