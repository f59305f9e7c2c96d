#!/usr/bin/env python3
"""Soft-bit FIFO reset handshake, every interleaving of the two clocks."""

import argparse
import sys
from collections import deque

# Write-side states, as encoded in the RTL (bit 0 is the stop flag)
RUN, STOP, HOLD, RELEASE = 0, 1, 3, 2

# A two-entry FIFO with 2-bit Gray pointers keeps the state space small and
# still lets a pointer jump by more than one step
GRAY = (0, 1, 3, 2)
DEPTH = 2
WRAP = 4

# Fields of a state, in order
FIELDS = (
    "wr_state", "wr_ptr", "wr_gray", "request_sync", "ack_sync", "rd_gray_sync",
    "request", "ack", "rd_ptr", "rd_gray", "stop_sync", "wr_gray_sync",
    "unread", "dropped", "recent",
)
INDEX = {name: i for i, name in enumerate(FIELDS)}


def field(state, name):
    return state[INDEX[name]]


def samples(source, recent_value, width):
    """Values a synchronizer's first stage may take at this edge.

    A source that changed at the other clock's latest edge may still be seen
    as its old value, bit by bit. Older changes are always seen.
    """
    values = {source}
    difference = source ^ recent_value
    for mask in range(1 << width):
        if mask & ~difference == 0:
            values.add(source ^ mask)
    return values


def write_edge(state, rst_wr, offer, design):
    (wr_state, wr_ptr, wr_gray, request_sync, ack_sync, rd_gray_sync,
     request, ack, rd_ptr, rd_gray, stop_sync, wr_gray_sync,
     unread, dropped, recent) = state
    request_seen = request_sync[1]
    ack_seen = ack_sync[1]
    rd_ptr_seen = GRAY.index(rd_gray_sync[1])
    faults = []
    unread = list(unread)
    dropped = list(dropped)

    # Write a word while running, or clear the pointer
    full = (wr_ptr - rd_ptr_seen) % WRAP == DEPTH
    clear = bool(wr_state & 2) or (wr_state == STOP and ack_seen)
    next_ptr = wr_ptr
    if clear:
        next_ptr = 0
    elif offer and wr_state == RUN and not rst_wr and not full:
        slot = wr_ptr % DEPTH
        if unread[slot] and not dropped[slot]:
            faults.append("word overwritten before it was read")
        unread[slot] = 1
        dropped[slot] = 0
        next_ptr = (wr_ptr + 1) % WRAP

    # Step the reset sequence
    if design == "load" and rst_wr:
        next_state = STOP
    elif request_seen and not ack_seen:
        next_state = STOP
    elif wr_state == STOP:
        next_state = HOLD if ack_seen else STOP
    elif wr_state == HOLD:
        if not ack_seen:
            next_state = STOP
        elif not rst_wr or request_seen:
            next_state = RELEASE
        else:
            next_state = HOLD
    elif wr_state == RELEASE:
        if ack_seen:
            next_state = RELEASE
        else:
            next_state = STOP if rst_wr else RUN
    else:
        next_state = STOP if (rst_wr or request_seen) else RUN

    next_gray = GRAY[next_ptr]
    if bin(next_gray ^ wr_gray).count("1") > 1 and not (request or ack or stop_sync[1]):
        faults.append("write pointer jumped while the read side runs")

    stop = wr_state & 1
    next_stop = next_state & 1
    next_recent = (stop if next_stop != stop else next_stop,
                   wr_gray if next_gray != wr_gray else next_gray,
                   request, ack, rd_gray)
    successors = []
    for request_first in samples(request, recent[2], 1):
        for ack_first in samples(ack, recent[3], 1):
            for gray_first in samples(rd_gray, recent[4], 2):
                successors.append((
                    next_state, next_ptr, next_gray,
                    (request_first, request_sync[0]), (ack_first, ack_sync[0]),
                    (gray_first, rd_gray_sync[0]),
                    request, ack, rd_ptr, rd_gray, stop_sync, wr_gray_sync,
                    tuple(unread), tuple(dropped), next_recent))
    return successors, faults


def read_edge(state, rst_rd, take, design):
    (wr_state, wr_ptr, wr_gray, request_sync, ack_sync, rd_gray_sync,
     request, ack, rd_ptr, rd_gray, stop_sync, wr_gray_sync,
     unread, dropped, recent) = state
    stop_seen = stop_sync[1]
    wr_ptr_seen = GRAY.index(wr_gray_sync[1])
    faults = []
    unread = list(unread)
    dropped = list(dropped)

    # Read a word while running, or clear the pointer
    stopped = request or ack or rst_rd
    next_ptr = rd_ptr
    if stop_seen or ack:
        next_ptr = 0
    elif take and not stopped and rd_ptr != wr_ptr_seen:
        slot = rd_ptr % DEPTH
        if not unread[slot]:
            faults.append("word read twice or never written")
        if dropped[slot]:
            faults.append("dropped word read after the read side cleared")
        unread[slot] = 0
        next_ptr = (rd_ptr + 1) % WRAP

    # Answer the write side, or ask for a sequence
    if rst_rd and design == "load":
        next_request, next_ack = 1, 0
    elif rst_rd:
        next_request = 1
        next_ack = (ack and stop_seen) if request else ack
    elif stop_seen:
        next_request, next_ack = 0, 1
    elif ack:
        next_request, next_ack = 0, 0
    else:
        next_request, next_ack = request, ack
    next_ack = int(bool(next_ack))

    if next_ack and not ack:
        if wr_state == RUN:
            faults.append("read side acknowledged while the write side runs")
        for slot in range(DEPTH):
            if unread[slot]:
                dropped[slot] = 1

    next_gray = GRAY[next_ptr]
    if bin(next_gray ^ rd_gray).count("1") > 1 and wr_state == RUN:
        faults.append("read pointer jumped while the write side runs")

    stop = wr_state & 1
    next_recent = (stop, wr_gray,
                   request if next_request != request else next_request,
                   ack if next_ack != ack else next_ack,
                   rd_gray if next_gray != rd_gray else next_gray)
    successors = []
    for stop_first in samples(stop, recent[0], 1):
        for gray_first in samples(wr_gray, recent[1], 2):
            successors.append((
                wr_state, wr_ptr, wr_gray, request_sync, ack_sync, rd_gray_sync,
                next_request, next_ack, next_ptr, next_gray,
                (stop_first, stop_sync[0]), (gray_first, wr_gray_sync[0]),
                tuple(unread), tuple(dropped), next_recent))
    return successors, faults


def edges(state, design):
    """Every next state, with whether a reset was high and the faults seen."""
    for reset in (0, 1):
        for choice in (0, 1):
            successors, faults = write_edge(state, reset, choice, design)
            yield successors, reset, faults
            successors, faults = read_edge(state, reset, choice, design)
            yield successors, reset, faults


def idle(state):
    return (field(state, "wr_state") == RUN and not field(state, "request")
            and not field(state, "ack") and not field(state, "stop_sync")[1]
            and not field(state, "request_sync")[1] and not field(state, "ack_sync")[1])


def check(design):
    start = (RUN, 0, 0, (0, 0), (0, 0), (0, 0), 0, 0, 0, 0, (0, 0), (0, 0),
             (0, 0), (0, 0), (0, 0, 0, 0, 0))
    seen = {start}
    queue = deque([start])
    without_reset = {}
    faults = {}
    while queue:
        state = queue.popleft()
        for successors, reset, found in edges(state, design):
            for fault in found:
                faults.setdefault(fault, state)
            for successor in successors:
                if not reset:
                    without_reset.setdefault(successor, set()).add(state)
                if successor not in seen:
                    seen.add(successor)
                    queue.append(successor)
        if len(seen) % 100000 == 0:
            print(f"handshake: {len(seen)} states so far", flush=True)
    print(f"handshake: {len(seen)} states reached from idle")

    # Idle must stay reachable once the resets stay low
    live = {state for state in seen if idle(state)}
    queue = deque(live)
    while queue:
        state = queue.popleft()
        for before in without_reset.get(state, ()):
            if before not in live:
                live.add(before)
                queue.append(before)
    stuck = len(seen) - len(live)
    print(f"handshake: {stuck} states that cannot reach idle without a reset")
    for fault, state in sorted(faults.items()):
        print(f"FAIL {fault}, from {dict(zip(FIELDS, state))}")
    return not faults and stuck == 0 and len(live) > 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", choices=("rtl", "load"), default="rtl",
                        help="the RTL's transitions, or both resets loading the flags outright")
    arguments = parser.parse_args()
    print(f"handshake: exploring the {arguments.design} transitions")
    if check(arguments.design):
        print("HANDSHAKE PASS")
        return 0
    print("HANDSHAKE FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
