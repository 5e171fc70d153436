# Shared fixtures of the model tests

import pytest


@pytest.fixture
def progress(request):
    """Print a line at once, whatever the output capture."""
    capture = request.config.pluginmanager.getplugin("capturemanager")

    def say(text):
        with capture.global_and_fixture_disabled():
            print(f"\n    {text}", end="", flush=True)
    return say
