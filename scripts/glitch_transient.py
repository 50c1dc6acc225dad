"""Peak coupled glitch at the load pins of extracted RC nets, for the glitch check.

Reads the nets that scripts/check_glitch.tcl writes and prints one RESULT line
for each, or one FAULT line for a net that cannot be solved.
"""

import sys

import numpy

# Exact modal response. With C v' + G v = J(t), C = L L^T and
# L^-1 G L^-T = U diag(lam) U^T, the modes Phi = L^-T U decouple the net into
# q_k' + lam_k q_k = (Phi^T J)_k. An aggressor ramping over tr injects a
# constant current Cc / tr at its nodes (supply 1) for 0 < t < tr, so each
# mode is q_k = b_k / lam_k (1 - exp(-lam_k t)) during the ramp and decays
# from there after it. Units are kohm, fF and ps.

SAMPLES = 1500
REFINE = 200


def parse(lines):
    nets = []
    net = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "net":
            net = {"name": fields[1], "hold": None, "driver": None, "loads": {},
                   "res": [], "cap": [], "couple": [], "inner": []}
        elif net is None:
            raise ValueError(f"line {number}: {line.strip()} outside a net")
        elif key == "hold":
            net["hold"] = float(fields[1])
        elif key == "driver":
            net["driver"] = fields[1]
        elif key == "load":
            net["loads"][fields[1]] = float(fields[2])
        elif key == "res":
            net["res"].append((fields[1], fields[2], float(fields[3])))
        elif key == "cap":
            net["cap"].append((fields[1], float(fields[2])))
        elif key == "couple":
            net["couple"].append((fields[1], float(fields[2]), fields[3], fields[4]))
        elif key == "inner":
            net["inner"].append((fields[1], fields[2], float(fields[3])))
        elif key == "end":
            nets.append(net)
            net = None
        else:
            raise ValueError(f"line {number}: unknown record {key}")
    if net is not None:
        raise ValueError(f"net {net['name']} has no end")
    return nets


def modes(net):
    """Nodes, C-orthonormal modes and their rates, with the driver holding."""
    nodes = {net["driver"]: 0}
    for a, b, _ in net["res"]:
        for node in (a, b):
            nodes.setdefault(node, len(nodes))
    for node in net["loads"]:
        if node not in nodes:
            raise ValueError(f"load {node} has no resistor to the driver")
    count = len(nodes)
    conductance = numpy.zeros((count, count))
    for a, b, ohm in net["res"]:
        if a == b:
            continue
        g = 1000.0 / max(ohm, 1e-3)
        i, j = nodes[a], nodes[b]
        conductance[i, i] += g
        conductance[j, j] += g
        conductance[i, j] -= g
        conductance[j, i] -= g
    conductance[0, 0] += 1000.0 / net["hold"]

    # every node must reach the driver through resistors
    reached = {0}
    front = [0]
    while front:
        i = front.pop()
        for j in numpy.nonzero(conductance[i])[0]:
            if j not in reached:
                reached.add(int(j))
                front.append(int(j))
    if len(reached) != count:
        stray = [name for name, i in nodes.items() if i not in reached]
        raise ValueError(f"{len(stray)} nodes without a path to the driver, such as {stray[0]}")

    capacitance = numpy.zeros((count, count))
    # a node with no capacitance of its own gets a negligible one, so that C stays definite
    numpy.fill_diagonal(capacitance, 1e-6)
    for node, value in net["cap"]:
        if node not in nodes:
            raise ValueError(f"capacitor node {node} has no resistor to the driver")
        capacitance[nodes[node], nodes[node]] += value
    for node, value in net["loads"].items():
        capacitance[nodes[node], nodes[node]] += value
    for node, value, _, _ in net["couple"]:
        if node not in nodes:
            raise ValueError(f"coupled node {node} has no resistor to the driver")
        capacitance[nodes[node], nodes[node]] += value
    for a, b, value in net["inner"]:
        if a not in nodes or b not in nodes:
            raise ValueError(f"inner coupling {a} {b} off the net")
        i, j = nodes[a], nodes[b]
        capacitance[i, i] += value
        capacitance[j, j] += value
        capacitance[i, j] -= value
        capacitance[j, i] -= value

    lower = numpy.linalg.cholesky(capacitance)
    inverse = numpy.linalg.inv(lower)
    rates, vectors = numpy.linalg.eigh(inverse @ conductance @ inverse.T)
    if rates.min() <= 0:
        raise ValueError("the net has a mode that does not decay")
    shapes = inverse.T @ vectors
    return nodes, shapes, rates


def response(rates, weights, ramp, times):
    """Voltage at the rows of weights (loads x modes, already times b / lam)."""
    lam = rates[:, None]
    t = times[None, :]
    during = -numpy.expm1(-lam * numpy.minimum(t, ramp))
    after = numpy.exp(-lam * numpy.maximum(t - ramp, 0.0))
    return weights @ (during * after)


def solve(net):
    nodes, shapes, rates = modes(net)
    loads = list(net["loads"])
    rows = shapes[[nodes[node] for node in loads], :]

    # aggressors and their injection vectors
    injected = {}
    ramps = {}
    coupled = {}
    total = 0.0
    for node, value, ramp, aggressor in net["couple"]:
        total += value
        if ramp == "quiet":
            continue
        tr = float(ramp)
        vector = injected.setdefault(aggressor, numpy.zeros(len(nodes)))
        vector[nodes[node]] += value / tr
        ramps[aggressor] = tr
        coupled[aggressor] = coupled.get(aggressor, 0.0) + value

    slowest = 1.0 / rates.min()
    peaks = {}
    for aggressor, vector in injected.items():
        tr = ramps[aggressor]
        weights = rows * ((shapes.T @ vector) / rates)[None, :]
        end = tr + 12.0 * slowest
        times = numpy.unique(numpy.concatenate([
            numpy.linspace(0.0, tr, SAMPLES // 3),
            tr + numpy.geomspace(1e-3, end - tr, 2 * SAMPLES // 3)]))
        values = response(rates, weights, tr, times)
        best = values.max(axis=1)
        # refine around each load's sampled peak
        for row, index in enumerate(values.argmax(axis=1)):
            low = times[max(index - 1, 0)]
            high = times[min(index + 1, len(times) - 1)]
            fine = numpy.linspace(low, high, REFINE)
            best[row] = max(best[row], response(rates, weights[row:row + 1], tr, fine).max())
        peaks[aggressor] = numpy.maximum(best, 0.0)

    if peaks:
        stack = numpy.array(list(peaks.values()))
        sums = stack.sum(axis=0)
    else:
        sums = numpy.zeros(len(loads))
    worst = int(numpy.argmax(sums)) if len(loads) else 0
    share = {name: float(peaks[name][worst]) for name in peaks}
    main = sorted(share, key=share.get, reverse=True)[:3]
    return {
        "peak": float(sums[worst]) if len(loads) else 0.0,
        "load": loads[worst] if loads else "-",
        "coupled": total,
        "switching": sum(coupled.values()),
        "main": [(name, share[name], coupled[name], ramps[name]) for name in main],
        "slowest": slowest,
    }


def single_pole_check():
    """One node, driver R to ground, C to ground and Cc to one ramp."""
    hold, ground, cc, tr = 2000.0, 3.0, 1.0, 20.0
    net = {"name": "check", "hold": hold, "driver": "a", "loads": {"a": 0.0},
           "res": [], "cap": [("a", ground)], "couple": [("a", cc, str(tr), "x")], "inner": []}
    r = hold / 1000.0
    tau = r * (ground + cc)
    exact = r * cc / tr * (1.0 - numpy.exp(-tr / tau))
    found = solve(net)["peak"]
    if abs(found - exact) > 1e-4 * exact:
        raise SystemExit(f"FAULT single-pole check: {found:.6f} against {exact:.6f}")
    print(f"CHECKED single pole {found:.6f} against {exact:.6f}")


def main():
    single_pole_check()
    text = open(sys.argv[1]).read().splitlines() if len(sys.argv) > 1 else sys.stdin.read().splitlines()
    for net in parse(text):
        try:
            result = solve(net)
        except (ValueError, numpy.linalg.LinAlgError) as error:
            print(f"FAULT {net['name']} {error}")
            continue
        main_text = " ".join(f"{name}={share:.3f}/{cc:.3f}fF/{tr:.1f}ps" for name, share, cc, tr in result["main"])
        print(f"RESULT {net['name']} {result['peak']:.4f} {result['load']} {result['switching']:.3f} "
              f"{result['coupled']:.3f} {result['slowest']:.1f} {main_text}")


if __name__ == "__main__":
    main()
