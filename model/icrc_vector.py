#!/usr/bin/env python3
"""Independent ICRC of the model self-test's fixed frame, from zlib's CRC-32."""
import struct
import zlib


def frame_bytes(ttl=0x40, tos=0x00, udp_checksum=0, bth_byte4=0):
    payload = bytearray()
    state = 1
    for _ in range(20):
        state = (state * 1664525 + 1013904223) & 0xFFFFFFFF
        payload.append(state >> 24)
    bth = bytes([0x05, 0x40, 0xFF, 0xFF, bth_byte4, 0x00, 0x04, 0x56, 0x00, 0x00, 0x01, 0x02])
    imm = struct.pack(">I", 0xCAFEF00D)
    total = 20 + 8 + len(bth) + len(imm) + len(payload) + 4
    ip = bytearray(struct.pack(">BBHHHBBH4s4s", 0x45, tos, total, 0x1234, 0x4000, ttl, 17, 0,
                               bytes.fromhex("0a000001"), bytes.fromhex("0a000002")))
    udp = struct.pack(">HHHH", 0xC000, 4791, total - 20, udp_checksum)
    return ip, udp, bth, imm, bytes(payload)


def icrc(ip, udp, bth, imm, payload):
    masked_ip = bytearray(ip)
    masked_ip[1] = 0xFF
    masked_ip[8] = 0xFF
    masked_ip[10:12] = b"\xff\xff"
    masked_udp = bytearray(udp)
    masked_udp[6:8] = b"\xff\xff"
    masked_bth = bytearray(bth)
    masked_bth[4] = 0xFF
    data = b"\xff" * 8 + masked_ip + masked_udp + masked_bth + imm + payload
    return zlib.crc32(data) & 0xFFFFFFFF


if __name__ == "__main__":
    print("ICRC %08X" % icrc(*frame_bytes()))
    print("ICRC with masked fields changed %08X" % icrc(*frame_bytes(0x03, 0xB8, 0xBEEF, 0xC0)))
