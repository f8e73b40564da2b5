#!/usr/bin/env python3
"""Bands of the top's clk_core scan flops, one for each chain of that clock.

Called by flow/sampler/scan_stitch.tcl after global placement, with a JSON
file of the flops' locations, the shares and the points that the bands are
drawn from, and the name of the order file to write ("chain K" lines, each
followed by its flops in chain order).

HOW THE BANDS ARE DRAWN
Chains 0 to 3 start at u_part3's scan outputs P, which face the spine at the
partition's north-west corner, and end at scan_out[0] to scan_out[3], Q, at
the east end of the south edge. Chain 4 starts at scan_in[4] at the west end
of the south edge and ends at scan_out[4] beside Q.

A band follows a route, a polyline. Each flop is placed on a route by its
nearest point there: t is the route length up to that point and d its signed
distance from the route. Along a route the flops are taken in sections of
SECTION_UM of t, and inside a section across the route by d, in turn one way
and the other, so that a chain snakes along its route in short hops.

- The tail route runs from P straight south along the spine's east edge to
  the foot of the partition columns and from there straight to Q. The flops
  south of P nearest to it form a corridor of the four tail shares and one
  lane more for chain 4, which arrives at P from the north. The corridor is
  cut into parallel lanes: in each section its flops, ordered by d, go to the
  lanes in turn from the spine's west side to the partition edge, chain 4
  first and chain 0 last, by the counts that a sequential D'Hondt
  apportionment of the lane shares gives. Every lane so runs the whole route
  from P to Q and ends at its exact share.
- Chain 4's other flops follow the rest route: from scan_in[4] to the foot
  of the spine's west edge, north along that edge to the northernmost of
  these flops, east across the spine and south along its east edge to P,
  where chain 4 enters its corridor lane.

So no segment leaves its route's neighbourhood, and every chain ends beside
its scan-out port.
"""
import json
import math
import sys

SECTION_UM = 4.0


def project(route, x, y):
    """(t, d, distance) of the point on the polyline nearest to (x, y); d is
    positive on the left of the route's heading."""
    best = None
    start = 0.0
    for (ax, ay), (bx, by) in zip(route, route[1:]):
        dx, dy = bx - ax, by - ay
        length = math.hypot(dx, dy)
        if length == 0:
            continue
        along = min(max(((x - ax) * dx + (y - ay) * dy) / length, 0.0), length)
        px, py = ax + along * dx / length, ay + along * dy / length
        distance = math.hypot(x - px, y - py)
        side = 1 if dx * (y - ay) - dy * (x - ax) >= 0 else -1
        if best is None or distance < best[2] - 1e-9:
            best = (start + along, side * distance, distance)
        start += length
    return best


def sections(flops, route):
    grouped = {}
    for flop in flops:
        t, d, _ = project(route, flop[1], flop[2])
        grouped.setdefault(int(t // SECTION_UM), []).append((d, flop[0], flop))
    return [sorted(grouped[key]) for key in sorted(grouped)]


def along(flops, route):
    order = []
    for number, members in enumerate(sections(flops, route)):
        order += [entry[2] for entry in (reversed(members) if number % 2 else members)]
    return order


def lanes(flops, route, shares):
    keys = list(shares)
    given = {key: 0 for key in keys}
    result = {key: [] for key in keys}
    for number, members in enumerate(sections(flops, route)):
        counts = {key: 0 for key in keys}
        for _ in members:
            key = max(keys, key=lambda key: (shares[key] / (given[key] + 1), -keys.index(key)))
            given[key] += 1
            counts[key] += 1
        first = 0
        for key in keys:
            group = members[first:first + counts[key]]
            first += counts[key]
            result[key] += [entry[2] for entry in (reversed(group) if number % 2 else group)]
    return result


def main():
    plan = json.load(open(sys.argv[1]))
    flops = plan["flops"]
    shares = {int(key): value for key, value in plan["shares"].items()}
    tails = plan["tail_chains"]
    rest = plan["rest_chain"]
    start, end = tuple(plan["tail_start"]), tuple(plan["tail_end"])
    west, east, foot = plan["spine_west"], plan["spine_east"], plan["spine_foot"]
    if sum(shares.values()) != len(flops) or len({flop[0] for flop in flops}) != len(flops):
        raise SystemExit(f"scan_bands.py: shares {shares} against {len(flops)} flops")

    # CORRIDOR
    tail_route = [start, (start[0], foot), end]
    rest_lane = min(shares[rest], round(sum(shares[chain] for chain in tails) / len(tails)))
    lane_shares = {rest: rest_lane}
    lane_shares.update({chain: shares[chain] for chain in sorted(tails, reverse=True)})
    candidates = sorted((flop for flop in flops if flop[2] <= start[1]),
                        key=lambda flop: (project(tail_route, flop[1], flop[2])[2], flop[0]))
    corridor = candidates[:sum(lane_shares.values())]
    if len(corridor) != sum(lane_shares.values()):
        raise SystemExit(f"scan_bands.py: {len(corridor)} flops south of the tails' start, "
                         f"{sum(lane_shares.values())} needed")
    taken = {flop[0] for flop in corridor}
    bands = lanes(corridor, tail_route, lane_shares)

    # REST ROUTE
    others = [flop for flop in flops if flop[0] not in taken]
    north = max((flop[2] for flop in others), default=foot)
    rest_route = [tuple(plan["rest_start"]), (west, foot), (west, north), (east, north), (east, start[1])]
    bands[rest] = along(others, rest_route) + bands[rest]

    with open(sys.argv[2], "w") as output:
        for chain in tails + [rest]:
            output.write(f"chain {chain}\n")
            output.write("".join(f"{flop[0]}\n" for flop in bands[chain]))
    print(f"scan_bands.py: corridor of {len(corridor)} flops in lanes "
          f"{' '.join(f'{chain}:{count}' for chain, count in lane_shares.items())}, "
          f"{len(others)} flops along the rest route")


main()
