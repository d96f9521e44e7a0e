#!/usr/bin/env python3
import argparse
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import regclient as rc  # noqa: E402

STATION_MAC = 0x02005A520001
STATION_IP = 0xC0A80164
STATION_PORT = 0x5A52
HOST_MAC = 0x020000000002
HOST_IP = 0xC0A80101
HOST_PORT = 40000
OTHER_MAC = 0x02000000BEEF
OTHER_IP = 0xC0A80177
OTHER_PORT = 1234
MIN_IFG = 12
QL_PORT = 0x514C


# BUS SLAVE MODEL
# Status by address bits 23:20, the same rule as the testbench slave.
def region_status(address):
    return {1: rc.BUSY, 3: rc.NOT_READY, 5: rc.DECODE}.get((address >> 20) & 0xF, rc.OK)


def default_value(address):
    return (address * 0x9E3779B1 + 0x12345678) & 0xFFFFFFFF


class Slave:
    def __init__(self):
        self.memory = {}
        self.log = []

    def access(self, we, address, data):
        self.log.append(f"W {address:06x} {data:08x}" if we else f"R {address:06x}")
        status = region_status(address)
        if status != rc.OK:
            return status, 0xDEADBEEF
        if we:
            self.memory[address] = data
            return rc.OK, 0
        return rc.OK, self.memory.get(address, default_value(address))


class Vectors:
    def __init__(self):
        self.slave = Slave()
        self.stim = []
        self.arp = []
        self.udp = []
        self.ql = []
        self.station = (STATION_MAC, STATION_IP, STATION_PORT)
        self.tag = 0x100

    # stimulus lines
    def comment(self, text):
        self.stim.append(f"# {text}")

    # A dropped frame names the filter flag that must refuse it, "-" for none.
    def frame(self, data, drop="-", ifg=MIN_IFG):
        self.stim.append(f"frame {ifg} {drop} {data.hex()}")

    def frame_error(self, data, index, drop, ifg=MIN_IFG):
        self.stim.append(f"frame_er {ifg} {drop} {index} {data.hex()}")

    def raw(self, data, ifg=MIN_IFG):
        self.stim.append(f"raw {ifg} {data.hex()}")

    def sync(self):
        self.stim.append(f"sync {len(self.arp)} {len(self.udp)} {len(self.slave.log)}")

    def idle(self, nbytes):
        self.stim.append(f"idle {nbytes}")

    def link(self, value):
        self.stim.append(f"link {value}")

    def hold(self, value):
        self.stim.append(f"hold {value}")

    # A quick-look datagram handed to the transmit share at once, or once a reply frame is on the wire
    def datagram(self, bins, seed, when="now"):
        mac, ip, port = self.station
        payload = bytes((seed * 131 + 7 * k) & 0xFF for k in range(40 + 2 * bins))
        frame = rc.udp_frame(HOST_MAC, mac, ip, HOST_IP, port, QL_PORT, payload)
        self.ql.append(frame)
        self.stim.append(f"datagram {when} {frame.hex()}")

    def ql_sync(self):
        self.stim.append(f"ql_sync {len(self.ql)}")

    def set_station(self, mac, ip, port):
        self.station = (mac, ip, port)
        self.stim.append(f"station {mac:012x} {ip:08x} {port:04x}")

    # frames
    def next_tag(self):
        self.tag += 1
        return self.tag

    def request_frame(self, payload, host=(HOST_MAC, HOST_IP, HOST_PORT), dst_ip=None,
                      dst_port=None, dst_mac=None, **ip_options):
        mac, ip, port = self.station
        return rc.udp_frame(dst_mac if dst_mac is not None else mac, host[0], host[1],
                            dst_ip if dst_ip is not None else ip, host[2],
                            dst_port if dst_port is not None else port, payload, **ip_options)

    def request(self, commands, host=(HOST_MAC, HOST_IP, HOST_PORT), ifg=MIN_IFG, **ip_options):
        """A request that must be answered; its reply and bus accesses are expected."""
        tag = self.next_tag()
        payload = rc.encode_request(tag, commands)
        self.frame(self.request_frame(payload, host, **ip_options), ifg=ifg)
        self.expect_reply(tag, commands, host)
        return tag

    def expect_reply(self, tag, commands, host, station=None):
        mac, ip, port = station or self.station
        results = rc.execute(commands, self.slave.access)
        reply = rc.encode_reply(tag, results)
        self.udp.append(rc.udp_frame(host[0], mac, ip, host[1], port, host[2], reply))

    def arp_request(self, host=(HOST_MAC, HOST_IP), target=None, dst_mac=rc.BROADCAST, answered=True):
        mac, ip, _ = self.station
        target = ip if target is None else target
        self.frame(rc.arp_request(host[0], host[1], target, dst_mac), "-" if answered else "arp")
        if answered:
            self.arp.append(rc.arp_reply(mac, ip, host[0], host[1]))


def with_fcs(frame_without_fcs):
    return frame_without_fcs + rc.fcs(frame_without_fcs)


def refcs(frame):
    return with_fcs(frame[:-4])


def build(mutate=None):
    v = Vectors()
    simple = rc.encode_request(0x0001, [rc.read(0x40)])

    # DROPPED FRAMES
    v.comment("frames that must be dropped without a reply or a bus access")
    good = v.request_frame(simple)
    bad = bytearray(good)
    bad[-1] ^= 0x01
    v.comment("bad FCS")
    v.frame(good if mutate == "drop" else bytes(bad), "ipsum" if mutate == "reason" else "fcs")

    v.comment("bad IPv4 header checksum")
    bad = bytearray(good)
    bad[24] ^= 0x10
    v.frame(refcs(bytes(bad)), "ipsum")

    v.comment("wrong destination IP, wrong port, wrong MAC, broadcast MAC")
    v.frame(v.request_frame(simple, dst_ip=0xC0A80165), "ip")
    v.frame(v.request_frame(simple, dst_port=0x5A53), "udp")
    v.frame(v.request_frame(simple, dst_mac=0x02005A520002), "mac")
    v.frame(v.request_frame(simple, dst_mac=rc.BROADCAST), "mac")

    v.comment("bad magic")
    v.frame(v.request_frame(b"\x5a\x53" + simple[2:]), "request")

    v.comment("fragments: more-fragments flag, then a nonzero offset")
    v.frame(v.request_frame(simple, flags=0x2000), "ip")
    v.frame(v.request_frame(simple, flags=0x0001), "ip")

    v.comment("runt frame with a good FCS")
    mac, ip, port = v.station
    udp = struct.pack(">HHHH", HOST_PORT, port, 8 + len(simple), 0) + simple
    header = rc.ipv4_header(HOST_IP, ip, 20 + len(udp))
    runt = rc.ethernet_frame(mac, HOST_MAC, 0x0800, header + udp, pad=False)
    assert len(runt) < 64
    v.frame(runt, "runt")

    v.comment("receive error signalled in the middle of a good frame")
    v.frame_error(good, 30, "error")

    v.comment("frame shorter than its IP total length")
    cut = v.request_frame(rc.encode_request(0x0002, [rc.write_block(0x100, range(20))]))
    v.frame(with_fcs(cut[:80]), "short")

    v.comment("malformed commands")
    for body in (struct.pack(">BBBBI", 5, 1, 0, 0, 0x40),
                 struct.pack(">BBBBI", 1, 2, 0, 0, 0x40),
                 struct.pack(">BBBBI", 3, 0, 0, 0, 0x40),
                 struct.pack(">BBBBI", 0, 1, 0, 0, 0x40),
                 struct.pack(">BBBBII", 4, 2, 0, 0, 0x40, 1),
                 struct.pack(">BBBBI", 1, 1, 0, 0, 0x40) + b"\x01\x01\x00\x00",
                 struct.pack(">BBBBI", 1, 1, 0, 0, 0x40) + b"\x00\x00"):
        v.frame(v.request_frame(struct.pack(">HH", rc.MAGIC, 3) + body),
                "udp" if len(body) % 4 else "request")

    v.comment("reply longer than 1,472 bytes, request longer than 1,400 bytes")
    v.frame(v.request_frame(rc.encode_request(4, [rc.read_block(0, 255), rc.read_block(0, 109)],
                                              check_limits=False)), "request")
    v.frame(v.request_frame(rc.encode_request(5, [rc.write_block(0, range(255)),
                                                  rc.write_block(0, range(91))], check_limits=False)),
            "udp")

    v.comment("frame longer than 1,522 bytes with a good request inside")
    long_frame = v.request_frame(simple)[:-4] + bytes(1470)
    v.frame(with_fcs(long_frame), "long")

    v.comment("not IPv4 and UDP: VLAN tag, IPv6 type, TCP protocol, IP version 6")
    vlan = good[:12] + b"\x81\x00\x00\x01" + good[12:-4]
    v.frame(with_fcs(vlan), "type")
    v.frame(with_fcs(good[:12] + b"\x86\xdd" + good[14:-4]), "type")
    bad = bytearray(good[:-4])
    bad[23] = 6
    bad[24:26] = b"\x00\x00"
    bad[24:26] = struct.pack(">H", rc.ipv4_checksum(bytes(bad[14:34])))
    v.frame(with_fcs(bytes(bad)), "ip")
    bad = bytearray(good[:-4])
    bad[14] = 0x65
    bad[24:26] = b"\x00\x00"
    bad[24:26] = struct.pack(">H", rc.ipv4_checksum(bytes(bad[14:34])))
    v.frame(with_fcs(bytes(bad)), "ip")

    v.comment("ARP: another IP, bad FCS, a reply instead of a request")
    v.arp_request(target=0xC0A80165, answered=False)
    bad = bytearray(rc.arp_request(HOST_MAC, HOST_IP, STATION_IP))
    bad[-2] ^= 0x40
    v.frame(bytes(bad), "fcs")
    v.frame(rc.arp_reply(HOST_MAC, HOST_IP, STATION_MAC, STATION_IP), "arp")

    v.comment("broken preamble before a good frame")
    preamble = b"\x55" * 7 + b"\xd5" if mutate == "preamble" else b"\x55\x55\x55\x12\x55\x55\x55\xd5"
    v.raw(preamble + good)

    v.idle(200)
    v.sync()
    v.link(1 if mutate == "link" else 0)

    # ARP
    v.comment("ARP requests, broadcast and unicast")
    if mutate == "accept":
        v.frame(rc.arp_request(HOST_MAC, HOST_IP, STATION_IP)[:-1] + b"\x00")
        v.arp.append(rc.arp_reply(STATION_MAC, STATION_IP, HOST_MAC, HOST_IP))
    else:
        v.arp_request()
    v.sync()
    v.link(1)
    v.arp_request(host=(OTHER_MAC, OTHER_IP), dst_mac=STATION_MAC)
    v.sync()

    # SINGLE WORDS AND BURSTS
    v.comment("each op alone")
    v.request([rc.read(0x000040)])
    v.request([rc.write(0x000044, 0xCAFEF00D)])
    v.request([rc.read(0x000044)])
    v.request([rc.read_block(0x010000, 255)])
    v.request([rc.write_block(0x020000, [0x11110000 + k for k in range(100)])])
    v.request([rc.read_block(0x020000, 100)])
    v.sync()

    v.comment("mixed commands in one request, and a request with no command")
    v.request([rc.write(0x000100, 1), rc.read_block(0x000100, 3), rc.write_block(0x000104, [2, 3]),
               rc.read(0x000108), rc.read_block(0x000100, 3)])
    v.request([])
    v.sync()

    # FAILURES
    v.comment("failing word in the middle of a command, later commands still run")
    v.request([rc.read_block(0x0FFFF8, 4), rc.read(0x000040)])
    v.request([rc.write_block(0x2FFFF8, [7, 8, 9, 10]), rc.read_block(0x2FFFF8, 2)])
    v.request([rc.read_block(0x4FFFFC, 3), rc.write(0x500000, 1), rc.write(0x100000, 2)])
    v.request([rc.read(0x300000), rc.read_block(0x500000, 2)])
    v.comment("addresses the image refuses without a bus access")
    v.request([rc.write(0x000042, 5), rc.read(0x01000000), rc.read_block(0xFFFFF8, 4),
               rc.read(0x000040)])
    v.sync()

    # SIZES AND HEADERS
    v.comment("largest reply and largest request")
    v.request([rc.read_block(0x030000, 255), rc.read_block(0x040000, 108)])
    v.request([rc.write_block(0x050000 - 0x400, range(255)), rc.write_block(0x060000, range(90))])
    v.comment("IPv4 options on receive, another host and port")
    v.request([rc.read(0x000044)], options=b"\x01\x01\x01\x00")
    v.request([rc.read(0x000100)], host=(OTHER_MAC, OTHER_IP, OTHER_PORT))
    v.sync()

    v.comment("back-to-back requests at the minimum gap with an ARP among them")
    for k in range(4):
        v.request([rc.write(0x000200 + 4 * k, k), rc.read(0x000200 + 4 * k)])
    v.arp_request()
    for k in range(3):
        v.request([rc.read_block(0x000200, 4)])
    v.sync()

    # RING FULL
    # Two entries of 357 words fill the 1,024-word ring past the room a third needs.
    v.comment("ring full while the bus is held: the third large request is dropped")
    v.hold(1)
    big = [rc.write_block(0x060000, range(255)), rc.write_block(0x061000, range(90))]
    v.request(big)
    v.request([rc.write_block(0x062000, range(255)), rc.write_block(0x063000, range(90))])
    v.frame(v.request_frame(rc.encode_request(0x7777, big)), "space")
    v.idle(100)
    v.hold(0)
    v.sync()

    # STATION CHANGE
    v.comment("a queued request is answered from the address it was sent to")
    v.hold(1)
    tag = v.request([rc.read(0x000044)])
    v.idle(50)
    v.set_station(0x02005A52BEEF, 0xC0A80A0A, 0x1234)
    v.hold(0)
    v.sync()
    assert tag
    v.comment("after the change: old addresses dropped, new ones answered")
    v.frame(rc.udp_frame(STATION_MAC, HOST_MAC, HOST_IP, STATION_IP, HOST_PORT, STATION_PORT, simple),
            "mac")
    v.arp_request(target=STATION_IP, answered=False)
    v.arp_request()
    v.request([rc.read(0x000040)])
    v.sync()

    # TRANSMIT SHARE
    v.comment("a reply ready while a full datagram is sent waits for it alone")
    v.datagram(512, 1)
    v.request([rc.read(0x000044)])
    v.datagram(512, 2)
    v.datagram(512, 3)
    v.request([rc.read_block(0x000200, 4)])
    v.sync()
    v.ql_sync()
    v.comment("datagrams waiting while replies flow, the largest reply among them")
    v.request([rc.read_block(0x030000, 255), rc.read_block(0x040000, 108)])
    v.datagram(512, 4, when="reply")
    for k in range(4):
        v.request([rc.write(0x000300 + 4 * k, k), rc.read(0x000300 + 4 * k)])
    v.datagram(1, 5, when="reply")
    v.datagram(136, 6)
    v.arp_request()
    v.request([rc.read_block(0x000300, 4)])
    v.sync()
    v.ql_sync()

    v.comment("no traffic: link activity must fall")
    v.idle(7000)
    v.link(0)
    return v


def main():
    parser = argparse.ArgumentParser(
        description="Write stim.txt, arp.hex, udp.hex and bus.txt for the Ethernet unit testbench.")
    parser.add_argument("out", type=Path)
    parser.add_argument("--mutate", choices=["drop", "link", "reason", "preamble", "accept"])
    args = parser.parse_args()
    v = build(args.mutate)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "stim.txt").write_text("\n".join(v.stim + ["end"]) + "\n")
    (args.out / "arp.hex").write_text("".join(f.hex() + "\n" for f in v.arp))
    (args.out / "udp.hex").write_text("".join(f.hex() + "\n" for f in v.udp))
    (args.out / "ql.hex").write_text("".join(f.hex() + "\n" for f in v.ql))
    (args.out / "bus.txt").write_text("".join(line + "\n" for line in v.slave.log))
    print(f"{len(v.stim)} stimulus lines, {len(v.arp)} ARP and {len(v.udp)} UDP replies, {len(v.ql)} datagrams, "
          f"{len(v.slave.log)} bus accesses")


if __name__ == "__main__":
    main()
