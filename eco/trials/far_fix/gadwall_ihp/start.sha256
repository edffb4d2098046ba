../../../gadwall_ihp_eco/start.sha256