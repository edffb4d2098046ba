../../../gadwall_asap7_fast_eco/start.sha256