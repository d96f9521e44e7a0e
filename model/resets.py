from . import image

DOMAINS = ("proc", "rec", "adc_a", "adc_b", "adc_c", "eth")

A_RECORDED_COUNT = 0x018
FE_BASE = 0x000200
FE_STRIDE = 0x40
FE_CTRL = 0x00
FE_STATUS = 0x04


def bus_samples(events):
    """Samples of the CONTROL writes the testbench makes for reset events."""
    out = []
    for event in events:
        if event[1] == "reset":
            out += [event[0], event[0] + int(event[3])]
    return out


def adc_fault_bounds(timing, sample, duration):
    """Wide and narrow chip-out intervals of an ADC domain reset."""
    release = sample + duration
    wide = dict(flag=sample, stop=sample,
                rejoin=release + timing["adc_restart_max"] + timing["realign_max"])
    late = sample + timing["bus_margin"] + timing["fco_detect_max"]
    narrow = dict(flag=late, stop=late, rejoin=release)
    return wide, narrow


def domain_reset(model, s, domain, duration, record=None, wait=0, index=None):
    """With record, the reset is made wait samples after the record of that sequence number
    has started on the link, which is no earlier than s; otherwise it is made at s. The
    place of the cut record among the records sent is kept under the event's index."""
    t = model.timing
    if domain not in DOMAINS:
        raise image.SceneError("reset of unknown domain %r" % domain)
    if duration < t["bus_margin"]:
        raise image.SceneError("reset at %d shorter than one register access" % s)
    if domain.startswith("adc_"):
        return

    # the CONTROL write lands within bus_margin samples
    model._extend()
    if record is None:
        late = s + t["bus_margin"]
        recorded = model._recorded_before(s, late)
        for sample, kind, *_ in model.events:
            if kind == "trig" and s - t["edge_margin"] <= sample <= late + t["edge_margin"]:
                raise image.SceneError("trigger %d beside the reset write at %d" % (sample, s))
    else:
        unit = model.unit_of.get(record)
        if unit is None or unit.first != record or unit.epoch != model.epoch:
            raise image.SceneError("reset on record %d, which is not queued at %d" % (record, s))
        late = unit.start[1] + t["drain_margin"] + wait + t["bus_margin"]
        if s > unit.start[0] + wait or wait + t["bus_margin"] + t["edge_margin"] >= unit.words:
            raise image.SceneError("reset %d samples into record %d of %d words"
                                   % (wait, record, unit.words))
        recorded = record
    release, release_late = s + duration, late + duration
    if domain == "eth":
        restart_image(model, s, recorded, release_late)
    else:
        restart = release + (t["reset_resume_min"] if model.variant == "wide" else t["reset_resume_max"])
        model._stop_processing(s, ("reset", release, release_late), restart, recorded)
        model.clear_until = release_late + t["reset_clear_max"]
    model.cut_places[index] = len(model.records_before) + len(model.units)


def restart_image(model, s, recorded, origin):
    """An Ethernet reset: the records sent so far stand, and the image starts again as at
    power-up from origin, with every register at its reset value and sequence numbers from 0."""
    model._stop_processing(s, ("reset", origin, origin), origin, recorded)
    model._condition()
    before = model.records_before + [model._record(unit) for unit in model.units]
    units_before = model.units_before + list(model.units)
    keep = dict(bus=model.bus, heap=model.heap, counter=model.counter, epoch=model.epoch)
    model._init_state()
    for name, value in keep.items():
        setattr(model, name, value)
    model.epoch += 1
    model.outages = [(s, origin)]
    model.records_before = before
    model.units_before = units_before
    model.down = ("startup", origin, origin)


def first_access(model, s, index, event):
    """A first-cycle access, or a cut one driven on the edge that starts the reset. Both see
    the domain in reset or not yet ready behind its crossing."""
    domain, kind, address = event[2], event[3], int(event[4])
    value = int(event[5]) & 0xFFFFFFFF if len(event) > 5 else 0
    if domain not in DOMAINS:
        raise image.SceneError("first-cycle access behind unknown domain %r" % domain)

    if domain == "eth":
        if model.down is None or model.down[0] != "startup":
            raise image.SceneError("first-cycle access at %d without an Ethernet reset" % s)
        if kind == "rd" and address == A_RECORDED_COUNT:
            data, status = 0, image.OK
        elif kind == "rd":
            data, status = model._read(s, address)
        else:
            raise image.SceneError("no first-cycle rule for %06x behind %s" % (address, domain))
    elif domain in ("proc", "rec"):
        if model.down is None or model.down[0] != "reset":
            raise image.SceneError("first-cycle access at %d without a processing reset" % s)
        if 0x000100 <= address < 0x000200:
            data, status = 0, image.NOT_READY
        elif kind == "rd" and address == A_RECORDED_COUNT:
            data, status = model.recorded_at_down, image.OK
        elif kind == "wr" and model._page_of(address) is not None:
            status = model._write(s, address, value)
            data = value
        else:
            raise image.SceneError("no first-cycle rule for %06x behind %s" % (address, domain))
    else:
        chip = "abc".index(domain[-1])
        offset = address - FE_BASE - FE_STRIDE * chip
        if kind == "wr" and offset == FE_CTRL:
            # the eth_clk side sees the domain running on the cycle its reset ends
            model.fe_ctrl[chip] = value & 0x2
            data, status = value, image.OK
        elif kind == "rd" and 0 <= offset < FE_STRIDE:
            # training done is kept, frame lock is lost; other fields are not predicted
            data = 0x1 if offset == FE_STATUS else 0
            status = image.OK
        else:
            raise image.SceneError("no first-cycle rule for %06x behind %s" % (address, domain))
    model.bus.append((index, data, status))


def first_mask(event):
    """Bits of the read data the testbench compares."""
    domain, kind, address = event[2], event[3], int(event[4])
    if kind != "rd":
        return 0
    if domain.startswith("adc_"):
        offset = address - FE_BASE - FE_STRIDE * "abc".index(domain[-1])
        return 0x3 if offset == FE_STATUS and event[1] == "first" else 0
    return 0xFFFFFFFF
