"""Vector files of a case, and their check against the model"""

from pathlib import Path

from . import sector
from .stream import Stream

STREAM_END = "F00000000"
STATUS_END = "FFFFFFFF"


def _stream_lines(words):
    return [f"{last:01X}{data:08X}" for last, data in words] + [STREAM_END]


def case_texts(stream):
    """File name suffix and text of each file of a case"""
    status = [f"{word:08X}" for word in stream.status_words()] + [STATUS_END]
    packets = [f"{flags:02X}{last:06X}" for flags, last in stream.packet_lines()] + [STATUS_END]
    return {
        "in.hex": "\n".join(_stream_lines(stream.input_words())) + "\n",
        "out.hex": "\n".join(_stream_lines(stream.output_words())) + "\n",
        "stat.hex": "\n".join(status) + "\n",
        "sec.hex": "\n".join(packets) + "\n",
    }


def write_case(directory, name, stream):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for suffix, text in case_texts(stream).items():
        (directory / f"{name}.{suffix}").write_text(text)


def read_stream_file(path):
    words = []
    lines = Path(path).read_text().split()
    if not lines or lines[-1] != STREAM_END:
        raise ValueError(f"{path}: missing end line {STREAM_END}")
    for number, line in enumerate(lines[:-1], 1):
        if len(line) != 9 or line[0] not in "01":
            raise ValueError(f"{path}:{number}: bad stream word {line!r}")
        words.append((int(line[0]), int(line[1:], 16)))
    return words


def read_status_file(path):
    lines = Path(path).read_text().split()
    if not lines or lines[-1] != STATUS_END:
        raise ValueError(f"{path}: missing end line {STATUS_END}")
    statuses = []
    for number, line in enumerate(lines[:-1], 1):
        if len(line) != 8:
            raise ValueError(f"{path}:{number}: bad status word {line!r}")
        try:
            statuses.append(sector.Status.from_word(int(line, 16)))
        except ValueError as error:
            raise ValueError(f"{path}:{number}: {error}") from None
    return statuses


def check_case(directory, name):
    """Mismatches between a case's files and what the model derives from its input"""
    directory = Path(directory)
    stream = Stream()
    packet = []
    for last, data in read_stream_file(directory / f"{name}.in.hex"):
        packet.append(data)
        if last:
            stream.add(packet)
            packet = []
    problems = []
    if packet:
        problems.append("input ends inside a packet")

    read_status_file(directory / f"{name}.stat.hex")
    for suffix, text in case_texts(stream).items():
        path = directory / f"{name}.{suffix}"
        if path.read_text() != text:
            problems.append(f"{path.name} differs from the model")
    return problems
