from . import fixed, link, tables  # noqa: F401
