"""Post-route power-grid augmentation for ASAP7 blocks."""

__version__ = "0.1.0"
