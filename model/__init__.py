# Jhansi-PPE reference model

from .core import (
    ABORTED, CAUSE_ADDRESS, CAUSE_ILLEGAL, CAUSE_LOOP, CAUSE_MISALIGNED,
    CAUSE_NONE, CAUSE_VERDICT, DROP, FRAME_POINTER, PASS, REDIRECT, THREADS, TX,
    VERDICT_NAMES, Core, Outcome, UndefinedRead, decode, map_request_word,
    map_response, packet_words,
)
from .isa import Instruction, Program, assemble_instruction, disassemble_bundle
from .machine import Machine, Schedule, run_case

__all__ = [
    "ABORTED", "CAUSE_ADDRESS", "CAUSE_ILLEGAL", "CAUSE_LOOP", "CAUSE_MISALIGNED",
    "CAUSE_NONE", "CAUSE_VERDICT", "DROP", "FRAME_POINTER", "PASS", "REDIRECT",
    "THREADS", "TX", "VERDICT_NAMES", "Core", "Outcome", "UndefinedRead", "decode",
    "map_request_word", "map_response", "packet_words", "Instruction", "Program",
    "assemble_instruction", "disassemble_bundle", "Machine", "Schedule", "run_case",
]
