# Block CRC-32

CRC_POLY = 0x04C11DB7
CRC_POLY_REFLECTED = 0xEDB88320
CRC_FIRST = 108
CRC_BYTES = 4


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ CRC_POLY_REFLECTED
            else:
                crc >>= 1
    return crc ^ 0xFFFFFFFF


def crc_field(block):
    return int.from_bytes(block[CRC_FIRST:CRC_FIRST + CRC_BYTES], "little")


def insert_crc(data):
    # Store the CRC of bytes 0 to 107 least significant byte first
    data = bytearray(data)
    data[CRC_FIRST:CRC_FIRST + CRC_BYTES] = crc32(data[:CRC_FIRST]).to_bytes(CRC_BYTES, "little")
    return bytes(data)


def crc_ok(block):
    return crc32(block[:CRC_FIRST]) == crc_field(block)
