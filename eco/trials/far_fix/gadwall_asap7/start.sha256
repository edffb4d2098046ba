../../../gadwall_asap7_eco/start.sha256