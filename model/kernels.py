from .pe import narrow, signed16
from .script import Script, block_beats

WORKLOAD_TAPS = (-11469, 20316, -7022)
WORKLOAD_SHIFT = 14
# a partial sum returns six cycles after its sample left the first PE (one of them in
# the output register), and the loop runs at full rate only when it carries exactly
# that many words. six is even, so each tap stays on I or on Q
WORKLOAD_PRIME = 6

# (pe, sample fifo, partial fifo or None, link selects) from the spine inwards
FILTER_CHAINS = {
    "l0": [("l0.pe1", "e", "w", dict(east="o0", west="rt_e")),
           ("l0.pe0", "e", "n", dict(north="rt_e", east="o0")),
           ("l1.pe0", "s", None, dict(south="o0"))],
    "l1": [("l1.pe1", "e", "n", dict(east="o0", north="rt_e")),
           ("l2.pe1", "s", "w", dict(west="rt_s", south="o0")),
           ("l2.pe0", "e", None, dict(east="o0"))],
}


def mirror(name):
    return "r" + name[1:]


def filter_program(sample, partial):
    if partial is None:
        return [f"add o0, accn, zero | mul {sample}, r0 | loop1 0",
                f"add o0, accn, zero | mul {sample}, r0 | jump 0"]
    # the partial-sum link starts with prime zero words, so the first ones add constant zero
    return [f"add o0, accn, zero | mul {sample}, r0 | loop0 0",
            f"add o0, accn, {partial} | mul {sample}, r0 | loop1 1",
            f"add o0, accn, {partial} | mul {sample}, r0 | jump 1"]


def configure_filter(script, taps=WORKLOAD_TAPS, shift=WORKLOAD_SHIFT, prime=WORKLOAD_PRIME):
    for chain in FILTER_CHAINS.values():
        for (name, sample, partial, selects), tap in zip(chain, taps):
            both = [name, mirror(name)]
            script.program(both, filter_program(sample, partial))
            script.preload(both, 0, tap)
            script.pe_ctrl(both, shift=shift, reads=sample + (partial or ""))
            script.links(both, **selects)
            script.loops(both, reload0=prime - 1, reload1=0xFFFF)
    script.crossbar({0: 6, 1: 7, 3: 8, 4: 9, 6: 0, 7: 1, 8: 3, 9: 4})


def filter_reference(lane, taps=WORKLOAD_TAPS, shift=WORKLOAD_SHIFT, prime=WORKLOAD_PRIME):
    """Lane words out of one filter chain for the lane words in."""
    def x(k):
        return signed16(lane[k]) if k >= 0 else 0
    out = []
    for k in range(len(lane)):
        total = 0
        for t, tap in enumerate(taps):
            total += narrow(tap * x(k - 4 - t * prime), shift)
        out.append(total & 0xFFFF)
    return out


def workload_lanes(rng, blocks):
    lanes = []
    for n in range(4):
        words = []
        for k in range(256 * blocks):
            # a tone on I and Q plus noise, near full scale so that the sum wraps now and then
            words.append(rng.randint(-32768, 32767) if k % 7 == 3 else
                         (int(26000 * ((k * (n + 3)) % 97 - 48) / 48) + rng.randint(-900, 900)))
        lanes.append([w & 0xFFFF for w in words])
    return lanes


def workload(rng, blocks=6):
    script = Script()
    configure_filter(script)
    script.start()
    script.wait_in(256 * blocks)
    script.wait_out(256 * blocks)
    script.end()
    lanes = workload_lanes(rng, blocks)
    beats = []
    for b in range(blocks):
        beats += block_beats([lane[256 * b:256 * (b + 1)] for lane in lanes])
    reference = [filter_reference(lane) for lane in lanes]
    return script, beats, reference
